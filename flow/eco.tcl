# Timing repair on the routed database

set_thread_count $env(NUM_CORES)
set flow_dir [file dirname [info script]]
set reports $env(REPORTS_DIR)
file mkdir $reports

# Read both corners and the routed design
set slow_libs [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)]
set fast_libs [concat $env(FAST_LIB_FILES) $env(ADDITIONAL_LIBS)]
foreach lib [concat $slow_libs $env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_db $env(INPUT_DB)
set ::clock_tree_built 1

# Make a scene for each mode and corner
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow ${mode}_fast
}
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

source $env(RULES_DIR)/rules.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/padding.tcl

source $flow_dir/via_resistance.tcl

proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::reports/$name.spef
    read_spef $::reports/$name.spef
}

# Print the worst setup and hold slack of every scene, in ps
proc report_scenes {when} {
    foreach scene $::scenes {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -format slack_only -digits 2
            }
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} [string trim $line] -> value]} {
                    if {$worst eq "" || $value < $worst} {
                        set worst $value
                    }
                }
            }
            if {$worst eq ""} {
                puts "ECO: no $check slack in scene $scene"
                exit 1
            }
            puts [format "ECO: %-6s %-10s %-5s %8.2f ps" $when $scene $check $worst]
        }
    }
}

# Read the constraints of both modes on extracted wires. The port budgets
# count from the mean clock arrival, so the wires come first.
extract eco_before
read_sdc -mode func $env(SDC_FILE)
read_sdc -mode shift $env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
report_scenes before

# Note the cells and their places, to tell the added cells from the rest
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getPlacementStatus]
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Route as the routing stage did, with the trunks on their layers
set_routing_layers -signal M2-M7 -clock [join $rule_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25
set trunk_names {}
foreach net [clock_trunk_nets] {
    lappend trunk_names [$net getName]
}
if {[info exists env(PRE_GLOBAL_ROUTE_TCL)] && $env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $env(PRE_GLOBAL_ROUTE_TCL)
}

# Repair limits, then hold in each mode, holding the clock tree as it is.
# The hold margin leaves 3 ps over the 10 ps that the block must keep, for
# the routes that the new cells still need.
set tree_cells [clock_tree_cells]
hold_clock_tree $tree_cells 1
global_route -start_incremental
foreach mode {func shift} {
    set_mode $mode
    repair_design
    repair_timing -hold -hold_margin 13 -hold_missed_only
}

# Repair the limits of the test-mode net too, which both modes hold constant and so leave out
set_mode shift
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 1 [get_ports scan_mode]

# Repair setup to the release's margin, 0 ps unless its settings give one
set_mode func
repair_timing -setup -setup_margin [expr {[info exists env(ECO_SETUP_MARGIN)] ? $env(ECO_SETUP_MARGIN) : 0}]

# Place the added and resized cells and leave every other cell where it was
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne $master_before($name)} {
        lappend resized $inst
    } elseif {$before($name) ni {FIRM LOCKED FIXED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} {
        $inst setPlacementStatus $before([$inst getName])
    }
}
hold_clock_tree $tree_cells 0
check_placement

# Count the added cells by master
array set masters {}
foreach inst $added {
    incr masters([[$inst getMaster] getName])
}
puts "ECO: [llength $added] cells added, [llength $resized] resized"
foreach name [lsort [array names masters]] {
    puts "ECO:   $masters($name) $name"
}

# Route the nets that the repairs touched
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 -droute_time_limit 900
check_antennas -report_file $reports/eco_antenna.rpt

# Extract again and report the repaired timing
extract eco_after
report_scenes after

write_db $env(OUTPUT_DB)
