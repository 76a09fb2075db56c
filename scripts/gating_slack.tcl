# Clock gate enable slack
# env(GATING_DEF) routed DEF
# env(GATING_SPEF) parasitics of the slow corner
# env(GATING_LIBS) slow-corner cell and macro Liberty
# env(GATING_SDC) functional constraints
# env(GATING_REPORT) table written, one row per gate
# env(RULES_DIR) generated manufacturability rules

foreach lib $env(GATING_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $env(GATING_DEF)
read_spef $env(GATING_SPEF)
set ::clock_tree_built 1
read_sdc $env(GATING_SDC)
set_propagated_clock [all_clocks]
source $env(RULES_DIR)/rules.tcl
puts "Gating slack: [[ord::get_db_block] getName] from $env(GATING_DEF)"

# Take every clock gate, with the macro clock pin or the register count that it drives
set block [ord::get_db_block]
set rows {}
set missing 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $rule_clock_gates} {
        continue
    }
    set name [$inst getName]
    set drives ""
    set registers 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {$drives eq ""} {
        set drives "[llength [get_fanout -from [get_pins $name/GCLK] -endpoints_only -only_cells]] cells"
    }

    # Setup slack of the enable at the gate's clock edge, with the full uncertainty of the constraints
    set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay max]
    if {[llength $paths] == 0} {
        puts "Gating slack: no timed path into $name/ENA"
        incr missing
        continue
    }
    set setup [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay min]
    set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] * 1.0 : "none"}]
    lappend rows [list $setup $hold $master $name $drives]
}

# Write the gates from the least slack up
set report [open $env(GATING_REPORT) w]
puts $report "# Enable slack of every clock gate at the slow corner, in ps, written by scripts/gating_slack.tcl from $env(GATING_DEF)"
puts $report [format "%-9s %-9s %-22s %s -> %s" setup_ps hold_ps cell gate drives]
set failing 0
foreach row [lsort -real -index 0 $rows] {
    lassign $row setup hold master name drives
    puts $report [format "%9.1f %9s %-22s %s -> %s" $setup [expr {$hold eq "none" ? $hold : [format %.1f $hold]}] $master $name $drives]
    if {$setup < 0 || ($hold ne "none" && $hold < 0)} {
        incr failing
    }
}
close $report
puts "Gating slack: [llength $rows] gates, worst setup [format %.1f [lindex [lsort -real -index 0 $rows] 0 0]] ps, $failing failing, $missing untimed"
puts "Gating slack: table in $env(GATING_REPORT)"
if {$failing > 0 || $missing > 0 || [llength $rows] == 0} {
    exit 1
}
exit 0
