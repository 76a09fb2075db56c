# Routing

set_thread_count $env(NUM_CORES)
set flow_dir [file dirname [info script]]
set reports $env(REPORTS_DIR)
file mkdir $reports

# Read both corners and the built tree
define_corners slow fast
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

source $env(RULES_DIR)/rules.tcl
source $flow_dir/clock_nets.tcl

# Keep the padding for every legalization of this stage
source [file join [file dirname [info script]] padding.tcl]

# Route signals on M2 to M7 and the trunks on their own layers; M1 holds the cell pins and rails
set_routing_layers -signal M2-M7 -clock [join $rule_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25

# Give the nets above the leaf drivers the trunk rule, in case repairs changed the tree
proc assign_trunk_rule {} {
    set names {}
    foreach net [clock_trunk_nets] {
        assign_ndr -ndr $::rule_trunk_ndr -net [$net getName]
        lappend names [$net getName]
    }
    puts "Route: [llength $names] trunk nets with $::rule_trunk_ndr"
    return $names
}
set trunk_names [assign_trunk_rule]

# Keep vias off the pin edge of macros whose M4 obstruction stops short of
# their pins. The fakeregfile pins are 0.024 um squares, too small to hold a
# via's M4, and the supply stripes of fakeregfile_128x64 start 0.024 um east
# of them, so a via landed on a pin overhangs into the stripe spacing.
# Blocking M5 over that open strip leaves only a planar M4 entry from
# outside, as the history and window memories' own M4 obstruction does.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set block [ord::get_db_block]
set strips 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set pin_right 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m4} {
                    set pin_right [expr {max($pin_right, [$box xMax])}]
                }
            }
        }
    }
    set obstruction_left [$master getWidth]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m4} {
            set obstruction_left [expr {min($obstruction_left, [$box xMin])}]
        }
    }
    if {$obstruction_left <= $pin_right} {
        continue
    }
    set bbox [$inst getBBox]
    switch [$inst getOrient] {
        R0 {
            set left [$bbox xMin]
            set right [expr {[$bbox xMin] + $obstruction_left}]
        }
        MY {
            set left [expr {[$bbox xMax] - $obstruction_left}]
            set right [$bbox xMax]
        }
        default {
            puts "Route: [$inst getName] is [$inst getOrient], not R0 or MY"
            exit 1
        }
    }
    odb::dbObstruction_create $block $m5 $left [$bbox yMin] $right [$bbox yMax]
    incr strips
}
puts "Route: M5 blocked over $strips macro pin edges"

# Let the router's own settings hold the trunks to their layers up to the pins
if {[info exists env(PRE_GLOBAL_ROUTE_TCL)] && $env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $env(PRE_GLOBAL_ROUTE_TCL)
}

# Route globally and report the overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair at both corners, holding the tree where the clock stage cleared its pins of the straps
set tree_cells [clock_tree_cells]
hold_clock_tree $tree_cells 1
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
hold_clock_tree $tree_cells 0
assign_trunk_rule
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Route in detail; a route that does not close at once gets new starts within the limit
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 -droute_time_limit 900

# Check antennas; the kit has no antenna rules, so this must find nothing
check_antennas -report_file $reports/antenna.rpt

write_db $env(OUTPUT_DB)
