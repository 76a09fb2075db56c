# Manufacturability rule counter
# env(RULES_DIR) generated manufacturability rules
# env(COUNT_DB) database to count
# env(NUM_CORES) thread count

set_thread_count $env(NUM_CORES)
read_db $env(COUNT_DB)
source $env(RULES_DIR)/rules.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Count: [$block getName] from $env(COUNT_DB)"

proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Padding: a padded cell's nearest cell with signal pins on either side in its row
set file [open $rule_padded_masters_file]
foreach name [split [string trim [read $file]] \n] {
    set padded($name) 1
}
close $file
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set min_gap [expr {$rule_padding_sites * $site_width}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [signal_pins $master] == 0} {
        continue
    }
    set box [$inst getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [info exists padded([$master getName])] [$inst getName]]
}
set padding 0
foreach y [array names rows] {
    set cells [lsort -integer -index 0 $rows($y)]
    set previous {}
    set previous_bad 0
    foreach cell $cells {
        lassign $cell left right is_padded name
        set bad 0
        if {$previous ne ""} {
            set gap [expr {$left - [lindex $previous 1]}]
            if {$gap < $min_gap && ($is_padded || [lindex $previous 2])} {
                if {[lindex $previous 2] && !$previous_bad} {
                    incr padding
                    puts "Count: padding [lindex $previous 3]"
                }
                if {$is_padded} {
                    set bad 1
                    incr padding
                    puts "Count: padding $name"
                }
            }
        }
        set previous $cell
        set previous_bad $bad
    }
}

# Collect the clock network by walking back from clock pins through buffers and clock gates
foreach pin $rule_macro_clock_pins {
    set macro_clock($pin) 1
}
proc is_sink {iterm} {
    global macro_clock rule_clock_gates
    set master [[$iterm getInst] getMaster]
    set mterm [$iterm getMTerm]
    if {[$master isBlock]} {
        return [info exists macro_clock([$master getName]/[$mterm getName])]
    }
    return [expr {[$mterm getSigType] eq "CLOCK" && [$master getName] ni $rule_clock_gates}]
}
proc tree_input {inst} {
    global rule_clock_gates
    set master [$inst getMaster]
    if {[$master getName] in $rule_clock_gates} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            lappend inputs $iterm
        }
    }
    if {[$master isCore] && $outputs == 1 && [llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_sink $iterm]} {
            set leaf([$net getName]) 1
            lappend pending $net
            break
        }
    }
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set input [tree_input [$iterm getInst]]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            continue
        }
        set upper [$input getNet]
        set name [$upper getName]
        if {![info exists leaf($name)] && ![info exists trunk($name)]} {
            set trunk($name) $upper
            lappend pending $upper
        }
    }
}
puts "Count: [array size leaf] leaf clock nets, [array size trunk] trunk nets"

# Gather wire segments and via landings as layer, net, box
proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} {
                foreach box [via_boxes $shape] {
                    lassign $box layer left bottom right top
                    lappend boxes [list [$layer getName] via $left $bottom $right $top]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Reserved tracks: any wire, via landing, special wire or pin on an M7 track of index 0
set pitch [expr {round($rule_m7_pitch * $dbu)}]
set origin [expr {round($rule_m7_origin * $dbu)}]
set half_width [expr {round($rule_m7_width * $dbu / 2)}]
set group $rule_m7_group
proc reserved_tracks {left right} {
    global pitch origin half_width group rule_m7_reserved_index
    set tracks {}
    set first [expr {int(ceil(($left - $half_width - $origin) / double($pitch)))}]
    set last [expr {int(floor(($right + $half_width - $origin) / double($pitch)))}]
    for {set index $first} {$index <= $last} {incr index} {
        set center [expr {$origin + $index * $pitch}]
        if {($index % $group + $group) % $group == $rule_m7_reserved_index
            && $left < $center + $half_width && $right > $center - $half_width} {
            lappend tracks $index
        }
    }
    return $tracks
}
set reserved 0
set m7_shapes {}
foreach net [$block getNets] {
    foreach box [wire_boxes $net] {
        lassign $box layer kind left bottom right top
        if {$layer eq "M7"} {
            lappend m7_shapes [list [$net getName] $left $bottom $right $top]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [$sbox getViaBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
                        lappend m7_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
                lappend m7_shapes [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                lappend m7_shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach shape $m7_shapes {
    lassign $shape name left bottom right top
    set tracks [reserved_tracks $left $right]
    if {[llength $tracks] > 0} {
        incr reserved
        if {$reserved <= 20} {
            puts [format "Count: reserved track %s under %s at %.3f %.3f" $tracks $name \
                [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
        }
    }
}

# Clock trunks: layers, track index on M7 and double spacing to other nets on M6 and M7. A wire
# below M6 counts at any length, unless it belongs to the via stack that lands on a cell pin or
# block pin of its net, which stays within 0.15 um of that pin: the step of two M6 tracks
# (0.128 um) to a double-spaced trunk track, and a line end.
set stack_reach [expr {round(0.15 * $dbu)}]
proc landing_pins {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    return $boxes
}
proc in_pin_stack {pins left bottom right top} {
    global stack_reach
    foreach pin $pins {
        if {$left >= [$pin xMin] - $stack_reach && $right <= [$pin xMax] + $stack_reach
            && $bottom >= [$pin yMin] - $stack_reach && $top <= [$pin yMax] + $stack_reach} {
            return 1
        }
    }
    return 0
}
set clock 0
set trunk_shapes {}
foreach name [array names trunk] {
    set pins [landing_pins $trunk($name)]
    foreach box [wire_boxes $trunk($name)] {
        lassign $box layer kind left bottom right top
        if {$layer ni $rule_trunk_layers} {
            if {$kind eq "wire" && ![in_pin_stack $pins $left $bottom $right $top]} {
                incr clock
                puts [format "Count: clock trunk %s on %s at %.3f %.3f %.3f %.3f" $name $layer \
                    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
                    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
            }
            continue
        }
        if {$kind ne "wire"} {
            continue
        }
        if {$layer eq "M7"} {
            set index [expr {round((($left + $right) / 2.0 - $origin) / $pitch)}]
            if {($index % $group + $group) % $group != $rule_m7_trunk_index} {
                incr clock
                puts [format "Count: clock trunk %s on M7 track %d at %.3f %.3f" $name $index \
                    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
            }
        }
        lappend trunk_shapes [list $name $layer $left $bottom $right $top]
    }
}
if {[llength $trunk_shapes] > 0} {
    array set spacing $rule_trunk_spacing
    set others {}
    foreach net [$block getNets] {
        if {[info exists trunk([$net getName])]} {
            continue
        }
        foreach box [wire_boxes $net] {
            if {[lindex $box 0] in $rule_trunk_layers} {
                lappend others [linsert $box 0 [$net getName]]
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $rule_trunk_layers} {
                    lappend others [list [$net getName] [[$sbox getTechLayer] getName] wire \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    foreach shape $trunk_shapes {
        lassign $shape name layer left bottom right top
        set gap [expr {round($spacing($layer) * $dbu)}]
        foreach other $others {
            lassign $other other_name other_layer kind other_left other_bottom other_right other_top
            if {$other_layer ne $layer} {
                continue
            }
            if {$other_left < $right + $gap && $other_right > $left - $gap
                && $other_bottom < $top + $gap && $other_top > $bottom - $gap} {
                incr clock
                puts [format "Count: clock trunk %s within %.3f um of %s on %s at %.3f %.3f" $name \
                    $spacing($layer) $other_name $layer [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
                break
            }
        }
    }
}

puts "Count: padding $padding"
puts "Count: clock $clock"
puts "Count: reserved $reserved"
if {$padding + $clock + $reserved > 0} {
    exit 1
}
exit 0
