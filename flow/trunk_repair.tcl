# Trunk wires below M6

set_thread_count $env(NUM_CORES)
set flow_dir [file dirname [info script]]
set reports $env(REPORTS_DIR)

foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

source $env(RULES_DIR)/rules.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Return the wires of a trunk net below the trunk layers that are longer than a cell is high,
# which the clock rule counts, as {layer left bottom right top}
proc low_trunk_wires {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            if {$layer ni $::rule_trunk_layers && $length > $::cell_height} {
                lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}

# Find the trunk nets that the router took below M6, and the cell whose pin each such wire reaches
proc offending_cells {} {
    set cells {}
    foreach net [clock_trunk_nets] {
        foreach box [low_trunk_wires $net] {
            lassign $box layer left bottom right top
            set nearest ""
            set best 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set distance [expr {min(abs($x - $left), abs($x - $right)) + min(abs($y - $bottom), abs($y - $top))}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $inst
                    set best $distance
                }
            }
            puts [format "Trunk repair: %s on %s at %.3f %.3f, pin of %s" [$net getName] $layer \
                [expr {$left / double($::dbu)}] [expr {$bottom / double($::dbu)}] [$nearest getName]]
            lappend cells $nearest
        }
    }
    return [lsort -unique $cells]
}

# Strap bands of the trunk pin check, as the tree stage takes them
set tech [[ord::get_db] getTech]
array set trunk_spacing $rule_trunk_spacing
set m6_gap [expr {round($trunk_spacing(M6) * $dbu) + [[$tech findLayer M6] getWidth] / 2}]
set m5_gap [expr {[[$tech findLayer M5] getSpacing] + [[$tech findLayer M5] getWidth] / 2}]
set pin_gap [expr {[info exists env(CTS_TRUNK_PIN_GAP)] ? round($env(CTS_TRUNK_PIN_GAP) * $dbu) : 0}]

set_routing_layers -signal M2-M7 -clock [join $rule_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25
set trunk_names {}
foreach net [clock_trunk_nets] {
    lappend trunk_names [$net getName]
}
source [file join $flow_dir macro_pin_blocks.tcl]
if {[info exists env(PRE_GLOBAL_ROUTE_TCL)] && $env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $env(PRE_GLOBAL_ROUTE_TCL)
}

# Move each offending cell to free sites where its trunk pins stand clear of the straps, every
# other cell held where it is, and route its nets again. Two passes at most, the second searching
# twice as many rows and four times as many sites, for a cell in a crowded place.
set offenders [offending_cells]
for {set pass 1} {$pass <= 2 && [llength $offenders] > 0} {incr pass} {
    array unset status
    foreach inst [$block getInsts] {
        set status($inst) [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $offenders} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $offenders {
        $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    set moved [clear_trunk_pins M6 $m6_gap M5 $m5_gap [expr {round(0.1 * $dbu)}] $pin_gap [expr {6 * $pass}] \
        [expr {40 * $pass * $pass}] 0]
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst [array names status] {
        $inst setPlacementStatus $status($inst)
    }
    check_placement

    # Take off the wiring of every net of a moved cell
    set touched {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend touched [$net getName]
            }
        }
    }
    puts "Trunk repair: pass $pass moved [llength $moved] of [llength $offenders] cells, [llength [lsort -unique $touched]] nets to route"
    global_route -end_incremental -congestion_report_file $reports/congestion_trunk_$pass.rpt
    detailed_route -output_drc $reports/trunk_drc_$pass.rpt -droute_end_iter 64 -verbose 1 -droute_time_limit 900
    set offenders [offending_cells]
}
if {[llength $offenders] > 0} {
    puts "Trunk repair: trunk wires below M6 remain at [llength $offenders] cells"
    exit 1
}
puts "Trunk repair: no trunk wire below M6 is longer than a cell"
check_antennas -report_file $reports/trunk_antenna.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $env(OUTPUT_DB)
