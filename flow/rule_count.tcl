# Count the manufacturability rules on the written database, in a session of its own
set counter [file join [file dirname [info script]] .. scripts rules count_rules.tcl]
set report [file join $env(REPORTS_DIR) rules.rpt]
set env(COUNT_DB) $env(OUTPUT_DB)
set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit $counter > $report 2>@1}]
foreach line [split [read [set file [open $report]]] \n] {
    if {[string match "Count:*" $line]} {
        puts $line
    }
}
close $file
set totals [regexp -all -line {^Count: (padding|clock|reserved) [0-9]+$} [read [set file [open $report]]]]
close $file
if {$totals != 3} {
    puts "Rule count: the counter did not finish; see $report"
    exit 1
}

# Stop on any count, except in a frozen release's layout, which make rebuilds as it was released
if {$failed} {
    if {![info exists env(RULE_COUNT_STOP)] || $env(RULE_COUNT_STOP)} {
        puts "Rule count: the counter found violations; see $report"
        exit 1
    }
    puts "Rule count: violations in a frozen layout, which its rules check reports; see $report"
}
