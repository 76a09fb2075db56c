# Memory clock gates

set_thread_count $env(NUM_CORES)
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $env(INPUT_DB)
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

source $env(RULES_DIR)/rules.tcl
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] padding.tcl]

# Find the gate that drives each macro clock pin alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![is_macro_clock $iterm]} {
            continue
        }
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $rule_clock_gates} {
            error "Memory gates: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        if {[llength [$net getITerms]] != 2} {
            error "Memory gates: [$net getName] drives more than the pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lappend gates [list [$driver getInst] $iterm $inst]
    }
}
puts "Memory gates: [llength $gates] gates on [llength [lsort -unique [lmap entry $gates {lindex $entry 2}]]] macros"

# Put each gate in the row of its pin, just outside the pin's macro edge, and let the legalizer
# find the nearest free sites. The pins stand on the west edge of a macro at R0 and on the east
# edge of one at MY.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set core [$block getCoreArea]
foreach entry $gates {
    lassign $entry gate pin macro
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set width [[$gate getMaster] getWidth]
    if {[$macro getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $site_width}]
    } else {
        set x [expr {[$box xMin] - $width - $site_width}]
    }
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report how far each gate stands from its pin
set far 0.0
foreach entry $gates {
    lassign $entry gate pin macro
    lassign [$pin getAvgXY] found pin_x pin_y
    set gate_box [$gate getBBox]
    set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]
    set far [expr {max($far, $distance)}]
    puts [format "Memory gates: %s %s/%s %.2f um" [$gate getName] [$macro getName] [[$pin getMTerm] getName] $distance]
}
puts [format "Memory gates: farthest gate %.2f um from its pin" $far]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_wns
report_tns

write_db $env(OUTPUT_DB)
