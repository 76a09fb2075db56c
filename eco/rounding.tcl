# Rounding ECO on the routed release database

set_thread_count $env(NUM_CORES)
set flow_dir $env(FLOW_DIR)
set reports $env(REPORTS_DIR)
file mkdir $reports
set started [clock seconds]

# Read both corners and the routed release
set slow_libs [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)]
set fast_libs [concat $env(FAST_LIB_FILES) $env(ADDITIONAL_LIBS)]
foreach lib [concat $slow_libs $env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_db $env(INPUT_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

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

# Read the constraints of both modes on extracted wires
extract rounding_before
read_sdc -mode func $env(SDC_FILE)
read_sdc -mode shift $env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
report_scenes before

# Note every start cell with its place and master
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_status($name) [$inst getPlacementStatus]
    set start_master($name) [[$inst getMaster] getName]
    set start_place($name) [$inst getLocation]
}

# Read the cones that the new netlist gives the changed registers
source $env(ECO_CONES)
puts "ECO: [llength $cone_cells] cone cells, [llength $cone_ends] end nets, [llength $cone_targets] registers"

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

# Take out the fill, so that the new cells find room; the final stage fills again
remove_fillers
global_route -start_incremental

# Find the old cone of each changed register, to sweep what it leaves behind
source [file join [file dirname [info script]] cone_ends.tcl]

set pending {}
foreach target $cone_targets {
    lassign $target register pin
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        puts "ECO: register $register is not in the database"
        exit 1
    }
    lappend pending [[$inst findITerm $pin] getNet]
}
array set old_cone {}
array set seen {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen([$net getName])]} {
        continue
    }
    set seen([$net getName]) 1
    set driver [driver_of $net]
    if {$driver eq "" || [is_boundary [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set old_cone([$inst getName]) 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pending [$iterm getNet]
        }
    }
}
puts "ECO: [array size old_cone] cells in the old cones"

# Join each end of the new cones to the same register pin or port in the database
array set touched {}
array set net_of {}
foreach end $cone_ends {
    lassign $end name kind owner pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL"} {
            puts "ECO: port $owner is not in the database"
            exit 1
        }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
            puts "ECO: $owner is not in the database"
            exit 1
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_[string map {\\ {}} $owner]_$pin]
            $iterm connect $net
        }
    }
    set net_of($name) $net
    set touched([$net getName]) $net
}

# Create the cone cells and their inner nets, named apart from the start database
set added {}
foreach cell $cone_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        puts "ECO: master $master_name is not in the libraries"
        exit 1
    }
    set inst [odb::dbInst_create $block $master eco_rnd$name]
    lappend added $inst
    foreach {pin net_name} $pins {
        if {![info exists net_of($net_name)]} {
            set net_of($net_name) [odb::dbNet_create $block eco_rnd$net_name]
            set touched(eco_rnd$net_name) $net_of($net_name)
        }
        [$inst findITerm $pin] connect $net_of($net_name)
    }
}

# Move each changed register's data pin to its new cone
foreach target $cone_targets {
    lassign $target register pin net_name
    set iterm [[$block findInst $register] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net_of($net_name)
    set touched([$old getName]) $old
}

# Sweep the old cone cells that no longer drive anything
set removed {}
set swept 1
while {$swept} {
    set swept 0
    foreach name [array names old_cone] {
        set inst [$block findInst $name]
        set loads 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            lappend outputs $net
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other getIoType] ne "OUTPUT"} {
                    incr loads
                }
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                set touched([[$iterm getNet] getName]) [$iterm getNet]
            }
        }
        lappend removed [list $name $start_master($name)]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            unset -nocomplain touched([$net getName])
            odb::dbNet_destroy $net
        }
        unset old_cone($name)
        set swept 1
    }
}
puts "ECO: [llength $removed] old cone cells swept"

# Start each new cell at the mean place of the placed cells it joins, pass after pass until all are placed
proc place_near {insts} {
    set waiting $insts
    while {[llength $waiting]} {
        set left {}
        foreach inst $waiting {
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer ne $inst && [$peer isPlaced]} {
                        set box [$peer getBBox]
                        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                        incr count
                    }
                }
            }
            if {$count} {
                $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
                $inst setPlacementStatus PLACED
            } else {
                lappend left $inst
            }
        }
        if {[llength $left] == [llength $waiting]} {
            puts "ECO: [llength $left] new cells join no placed cell"
            exit 1
        }
        set waiting $left
    }
}
place_near $added

# Lock and hold every start cell, so that only new cells are placed, sized or added
set start_insts {}
foreach inst [$block getInsts] {
    if {[info exists start_status([$inst getName])]} {
        lappend start_insts $inst
        set start_held([$inst getName]) [$inst isDoNotTouch]
        $inst setDoNotTouch 1
        if {$start_status([$inst getName]) ni {FIRM LOCKED FIXED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
check_placement

# Repair the new cones: limits, setup, then hold in each mode
estimate_parasitics -placement
foreach mode {func shift} {
    set_mode $mode
    repair_design
}
set_mode func
repair_timing -setup -setup_margin 20
foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin 13 -hold_missed_only
}
set_mode func
detailed_placement
check_placement
foreach inst $start_insts {
    $inst setPlacementStatus $start_status([$inst getName])
    $inst setDoNotTouch $start_held([$inst getName])
}

# List the added, removed and resized cells
set added_names {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_status($name)]} {
        lappend added_names $name
    } elseif {[[$inst getMaster] getName] ne $start_master($name)} {
        lappend resized $name
    }
}
set file [open $reports/rounding_cells.txt w]
foreach name [lsort $added_names] {
    set inst [$block findInst $name]
    puts $file "added [string map {\\ {}} $name] [[$inst getMaster] getName]"
}
foreach item [lsort -index 0 $removed] {
    puts $file "removed [string map {\\ {}} [lindex $item 0]] [lindex $item 1]"
}
foreach name [lsort $resized] {
    puts $file "resized [string map {\\ {}} $name]"
}
close $file
puts "ECO: [llength $added_names] cells added, [llength $removed] removed, [llength $resized] resized"

# Clear the wires of every net whose pins changed, then route them
set rerouted 0
foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
foreach name $added_names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![info exists touched([$net getName])]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "ECO: $rerouted nets cleared for routing"
global_route -end_incremental -congestion_report_file $reports/congestion_rounding.rpt
detailed_route -output_drc $reports/rounding_drc.rpt -droute_end_iter 64 -verbose 1 -droute_time_limit 900
check_antennas -report_file $reports/rounding_antenna.rpt

# Extract again and report the timing of the changed layout
extract rounding_after
report_scenes after
puts "ECO: [expr {[clock seconds] - $started}] s"

write_db $env(OUTPUT_DB)
