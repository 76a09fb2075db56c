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

# Keep vias off the pin edge of some macros
source [file join [file dirname [info script]] macro_pin_blocks.tcl]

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
