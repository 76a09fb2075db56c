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

# Count the rules on the database as it stands, and return the clock rule's findings on trunk nets
# as {net left bottom right top} in database units: wires below M6, and trunk wires too close to
# another net or off the M7 trunk track, at the point that the counter gives
proc counted_trunk_faults {pass} {
    set check [file join $::env(RESULTS_DIR) trunk_repair_check.odb]
    set report [file join $::reports trunk_rules_$pass.rpt]
    write_db $check
    set ::env(COUNT_DB) $check
    set counter [file join $::flow_dir .. scripts rules count_rules.tcl]
    catch {exec [info nameofexecutable] -no_init -no_splash -exit $counter > $report 2>@1}
    file delete $check
    set text [read [set file [open $report]]]
    close $file
    if {![regexp -line {^Count: clock ([0-9]+)$} $text -> total]} {
        puts "Trunk repair: the rule counter did not finish; see $report"
        exit 1
    }
    set number {([-0-9.]+)}
    set found {}
    foreach line [split $text \n] {
        if {[regexp "^Count: clock trunk (\\S+) on M\[0-9\]+ at $number $number $number $number\$" $line -> name left bottom right top]
            || [regexp "^Count: clock trunk (\\S+) (?:within|on M7 track) .* at $number $number\$" $line -> name left bottom]} {
            regexp {^Count: clock trunk \S+ within \S+ um of (\S+) on } $line -> other
            if {![info exists right]} {
                set right $left
                set top $bottom
            }
            lappend found [list $name {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $::dbu)}}] \
                [expr {[info exists other] ? $other : ""}]]
            unset -nocomplain right top other
        } elseif {[string match "Count: clock trunk *" $line]} {
            puts "Trunk repair: unread line of the rule counter: $line"
            exit 1
        }
    }
    puts "Trunk repair: pass $pass, clock count $total, [llength $found] findings on trunk nets"
    if {[llength $found] != $total} {
        puts "Trunk repair: the findings do not add up to the clock count; see $report"
        exit 1
    }
    return $found
}

# Find the cell whose pin lies nearest each finding, by the gap between the pin and the wire
proc offending_cells {pass} {
    set cells {}
    set ::finding_nets {}
    foreach found [counted_trunk_faults $pass] {
        lassign $found name left bottom right top other
        lappend ::finding_nets $name
        if {$other ne ""} {
            lappend ::finding_nets $other
        }
        set net [[ord::get_db_block] findNet $name]
        set nearest ""
        set best 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set pin [$iterm getBBox]
            set distance [expr {max(0, [$pin xMin] - $right, $left - [$pin xMax]) + max(0, [$pin yMin] - $top, $bottom - [$pin yMax])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $inst
                set best $distance
            }
        }
        puts [format "Trunk repair: %s at %.3f %.3f, pin of %s" $name \
            [expr {$left / double($::dbu)}] [expr {$bottom / double($::dbu)}] [$nearest getName]]
        lappend cells $nearest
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

# Judge each trunk pin by its whole shape, since a wide pin whose centre stands clear can still
# have its via stack under a strap, and take an offending cell as clear only 1 um or more from
# where it stands, since the router lands a wide pin's via stack on the same tracks after a
# shorter move
proc overlaps_band {low high bands margin} {
    foreach band $bands {
        lassign $band band_low band_high
        if {$high > $band_low - $margin && $low < $band_high + $margin} {
            return 1
        }
    }
    return 0
}

# Keep the centre test and the gap to the net's other pins after the whole-shape test
rename trunk_pins_clear centre_pins_clear
proc trunk_pins_clear {inst} {
    global trunk_net across_bands along_bands trunk_margin offending_place
    if {[info exists offending_place($inst)]} {
        lassign $offending_place($inst) x y
        lassign [$inst getLocation] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) < round(1.0 * $::dbu)} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![info exists trunk_net([$net getName])]} {
            continue
        }
        set box [$iterm getBBox]
        if {[overlaps_band [$box yMin] [$box yMax] $across_bands $trunk_margin]
            || [overlaps_band [$box xMin] [$box xMax] $along_bands $trunk_margin]} {
            return 0
        }
    }
    return [centre_pins_clear $inst]
}

# Keep a free site beside every held cell, since a moved cell that abuts a padded one would go back
# to its old place in legalization
set padding_gap [expr {$rule_padding_sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]
proc overlaps_taken {row_y left right} {
    global taken padding_gap
    if {![info exists taken($row_y)]} {
        return 0
    }
    foreach span $taken($row_y) {
        if {$left - $padding_gap < [lindex $span 1] && $right + $padding_gap > [lindex $span 0]} {
            return 1
        }
    }
    return 0
}

# Move each offending cell to free sites where its trunk pins stand clear of the straps, every
# other cell held where it is, and route its nets again. Three passes at most, each searching
# more rows and sites than the one before, for a cell in a crowded place.
set offenders [offending_cells 0]
for {set pass 1} {$pass <= 3 && [llength $offenders] > 0} {incr pass} {
    array unset offending_place
    foreach inst $offenders {
        set offending_place($inst) [$inst getLocation]
    }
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
    foreach inst $offenders {
        if {$inst ni $moved} {
            puts "Trunk repair: [$inst getName] stays, with no clear place within reach"
        }
    }
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $moved {
        lassign $offending_place($inst) x y
        lassign [$inst getLocation] new_x new_y
        puts [format "Trunk repair: %s moved by %.3f %.3f um" [$inst getName] \
            [expr {($new_x - $x) / double($dbu)}] [expr {($new_y - $y) / double($dbu)}]]
    }
    foreach inst [array names status] {
        $inst setPlacementStatus $status($inst)
    }
    check_placement

    # Take off the wiring of every net of a moved cell, and of every trunk net with a finding, so that
    # a trunk that stays is routed again beside the wires around it
    set touched {}
    foreach name [lsort -unique $finding_nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend touched $name
        }
    }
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
    set offenders [offending_cells $pass]
}
if {[llength $offenders] > 0} {
    puts "Trunk repair: clock rule findings remain at [llength $offenders] cells"
    exit 1
}
puts "Trunk repair: the clock rule counts 0"
check_antennas -report_file $reports/trunk_antenna.rpt

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $env(OUTPUT_DB)
