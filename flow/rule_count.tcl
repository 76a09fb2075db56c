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
if {$failed} {
    puts "Rule count: the counter found violations or failed; see $report"
    exit 1
}
