# Hold repair in scan shift mode

set_thread_count $env(NUM_CORES)
set flow_dir [file dirname [info script]]

# Read both corners and the built tree, with the shift constraints
define_corners slow fast
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

source $env(RULES_DIR)/rules.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/padding.tcl

# Report the shift-mode hold slack that the functional repairs left
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 1 -format end

# Delay the scan enable once, beside its pin, ahead of its whole tree. Its
# minimum input delay counts from the mean clock arrival, so without this it
# beats the clock at every flop on a late branch, and hold repair would pad
# each of those flops' enable pins one by one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
set scan_enable_delays 3
for {set index 0} {$index < $scan_enable_delays} {incr index} {
    insert_buffer -net scan_en -buffer_cell HB4xp67_ASAP7_75t_R -location $pin_location \
        -buffer_name scan_en_delay -net_name scan_en_delayed
}
estimate_parasitics -placement
report_worst_slack -min

# Pad the paths that still beat the clock, holding the tree cells where the
# clock stage put them. The chain hops from one flop's output to the next
# one's scan input are short and routed much as placement estimates them,
# so they leave routing at the margin given here, and they are most of the
# block's worst hold paths at FF. Pad them to 15 ps, so that the block keeps
# the hold margin that a chip timing it flat will read a few ps lower.
set tree_cells [clock_tree_cells]
hold_clock_tree $tree_cells 1
repair_timing -hold -hold_margin 15
detailed_placement
hold_clock_tree $tree_cells 0
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 1 -format end

write_db $env(OUTPUT_DB)
