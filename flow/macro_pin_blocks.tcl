# Macro pin edge blocks
# Sourced by the routing stage and the congestion map, with the design loaded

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
            error "Macro pin blocks: [$inst getName] is [$inst getOrient], not R0 or MY"
        }
    }
    odb::dbObstruction_create $block $m5 $left [$bbox yMin] $right [$bbox yMax]
    incr strips
}
puts "Macro pin blocks: M5 blocked over $strips macro pin edges"
