# Spare cells
# Sourced by the placement stage after its first global placement, with the design loaded

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Report the starting utilization, before any spare is created
puts "Spares: design area before the spares"
report_design_area

# Spare kinds, their count per group and their function family
set spare_kinds {
    inv   INV   2
    buf   BUF   1
    nand2 NAND2 2
    nor2  NOR2  2
    xor2  XOR2  1
    aoi21 AOI21 1
    oai21 OAI21 1
    ao22  AO22  1
    flop  SDFH  1
    tielo TIELO 1
}

# Find each family's master among those the design uses: the smallest whole drive, no xp or x1p
# size, in the flavour that the design uses most for that master
array set used {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[info exists used($name)]} {
        incr used($name)
    } else {
        set used($name) 1
    }
}
array set spare_master {}
foreach {kind family count} $spare_kinds {
    set best ""
    foreach name [array names used] {
        if {![regexp "^${family}x(\[0-9\]+)(f?)_ASAP7_75t_(R|L|SL)\$" $name -> drive fast flavour]} {
            continue
        }
        set key [list $drive [expr {-$used($name)}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $name
            set best_key $key
        }
    }
    if {$best eq ""} {
        error "Spares: the design uses no ${family} master of a whole drive"
    }
    set spare_master($kind) [$db findMaster $best]
}

# Group width and area from the LEF, with one padding site each side of a padded master
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set padded_masters {}
set file [open $rule_padded_masters_file]
foreach name [split [string trim [read $file]] \n] {
    lappend padded_masters $name
}
close $file
proc spare_width {master} {
    global padded_masters rule_padding_sites site_width
    set width [$master getWidth]
    if {[$master getName] in $padded_masters} {
        incr width [expr {2 * $rule_padding_sites * $site_width}]
    }
    return $width
}
set group_cells 0
set group_width 0
set group_area 0.0
set group_padded_area 0.0
foreach {kind family count} $spare_kinds {
    set master $spare_master($kind)
    incr group_cells $count
    incr group_width [expr {$count * [$master getWidth]}]
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set group_padded_area [expr {$group_padded_area + $count * [spare_width $master] * [$master getHeight] / double($dbu * $dbu)}]
    puts [format "Spares: %-5s %d x %s" $kind $count [$master getName]]
}
puts [format "Spares: group of %d cells, %.2f um wide, %.2f um2, %.2f um2 with padding" \
    $group_cells [expr {$group_width / double($dbu)}] $group_area $group_padded_area]

# Corners of a rectangle
proc corners {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Clock net of every register, and the unit that holds it
set core_root [[$block findBTerm core_clk] getNet]
set fab_root [[$block findBTerm fab_clk] getNet]
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend registers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $net [$inst getName]]
}

# Classify each clock net: a root, or the gated net of one lane enable gate. The registers behind a
# register group's own gate count as their root's, since a spare flop there would clock only when
# that group loads.
array set clock_kind {}
foreach register $registers {
    set net [lindex $register 2]
    set name [$net getName]
    if {[info exists clock_kind($name)]} {
        continue
    }
    if {$net eq $core_root} {
        set clock_kind($name) core_root
    } elseif {$net eq $fab_root} {
        set clock_kind($name) fab_root
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
            error "Spares: register clock net $name is neither a root nor a clock gate output"
        }
        if {[string match {*.u_lane.u_clock_gate.*} [[$driver getInst] getName]]} {
            set clock_kind($name) gated
        } else {
            set clock_kind($name) core_root
        }
    }
}

# Tile grid: columns of half tiles, the outer ones alone and the others in pairs, and rows of half
# tiles in pairs, each half about 7.5 um
lassign [corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set half_columns [expr {2 * round(($core_x1 - $core_x0) / double($dbu) / 15.0)}]
set half_rows [expr {2 * round(($core_y1 - $core_y0) / double($dbu) / 15.0)}]
proc grid_x {column} {
    global core_x0 core_x1 half_columns
    return [expr {$core_x0 + ($core_x1 - $core_x0) * $column / $half_columns}]
}
proc grid_y {row} {
    global core_y0 core_y1 half_rows
    return [expr {$core_y0 + ($core_y1 - $core_y0) * $row / $half_rows}]
}
set tiles {}
set column 0
while {$column < $half_columns} {
    set width [expr {$column == 0 || $column == $half_columns - 1 ? 1 : 2}]
    for {set row 0} {$row < $half_rows} {incr row 2} {
        lappend tiles [list $column $row $width [expr {min(2, $half_rows - $row)}] edge]
    }
    incr column $width
}

# Registers by tile
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
proc tile_box {tile} {
    lassign $tile column row width height
    return [list [grid_x $column] [grid_y $row] [grid_x [expr {$column + $width}]] [grid_y [expr {$row + $height}]]]
}
proc tile_registers {box} {
    global registers
    set found {}
    foreach register $registers {
        if {[in_box [lindex $register 0] [lindex $register 1] $box]} {
            lappend found $register
        }
    }
    return $found
}

# Halve the tiles over egress, which hold registers of both clock domains, in both directions. A
# half whose registers are mostly egress's takes the egress group, the others a lane's.
set egress_tiles 0
set split {}
foreach tile $tiles {
    set fab 0
    foreach register [tile_registers [tile_box $tile]] {
        if {[lindex $register 2] eq $fab_root} {
            incr fab
        }
    }
    lassign $tile column row width height
    if {$fab < 8} {
        lappend split [list $column $row $width $height [expr {$width == 1 ? "edge" : "core"}]]
        continue
    }
    incr egress_tiles
    for {set x 0} {$x < $width} {incr x} {
        for {set y 0} {$y < $height} {incr y} {
            set half [list [expr {$column + $x}] [expr {$row + $y}] 1 1]
            set egress 0
            set others 0
            foreach register [tile_registers [tile_box $half]] {
                if {[string match u_egress* [lindex $register 3]]} {
                    incr egress
                } else {
                    incr others
                }
            }
            lappend split [concat $half [expr {$egress >= $others ? "egress" : "core"}]]
        }
    }
}
set tiles $split
puts "Spares: $half_columns x $half_rows half tiles, $egress_tiles tiles over egress halved"

# Row area of each tile, leaving out the rows of channels narrower than 14 um between macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [corners [$inst getBBox]]
    }
}
set narrowest [expr {round(14.0 * $dbu)}]
proc channel_width {rx0 ry0 rx1 ry1} {
    global macros
    set west ""
    set east ""
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$my1 <= $ry0 || $my0 >= $ry1} {
            continue
        }
        if {$mx1 <= $rx0 && ($west eq "" || $mx1 > $west)} {
            set west $mx1
        }
        if {$mx0 >= $rx1 && ($east eq "" || $mx0 < $east)} {
            set east $mx0
        }
    }
    if {$west eq "" || $east eq ""} {
        return ""
    }
    return [expr {$east - $west}]
}
set open_rows {}
foreach row [$block getRows] {
    set channel [channel_width {*}[corners [$row getBBox]]]
    if {$channel eq "" || $channel >= $narrowest} {
        lappend open_rows $row
    }
}
proc row_pieces {box} {
    global open_rows
    lassign $box x0 y0 x1 y1
    set pieces {}
    foreach row $open_rows {
        lassign [corners [$row getBBox]] rx0 ry0 rx1 ry1
        set cy [expr {($ry0 + $ry1) / 2}]
        if {$cy < $y0 || $cy >= $y1} {
            continue
        }
        set px0 [expr {max($rx0, $x0)}]
        set px1 [expr {min($rx1, $x1)}]
        if {$px1 > $px0} {
            lappend pieces [list $px0 $ry0 $px1 $ry1 $row]
        }
    }
    return $pieces
}

# The clock of a spare flop: the gated net that most of the tile's registers use in a lane tile,
# the core_clk root elsewhere. The nearest 16 registers stand in for a tile that holds none.
proc nearest_registers {x y count} {
    global registers
    set keyed {}
    foreach register $registers {
        lappend keyed [list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] $register]
    }
    set found {}
    foreach item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {
        lappend found [lindex $item 1]
    }
    return $found
}
proc tile_clock {box} {
    global clock_kind core_root block
    lassign $box x0 y0 x1 y1
    set around [tile_registers $box]
    if {[llength $around] == 0} {
        set around [nearest_registers [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] 16]
    }
    array set votes {}
    foreach register $around {
        set name [[lindex $register 2] getName]
        set kind $clock_kind($name)
        set key [expr {$kind eq "gated" ? $name : "root"}]
        if {[info exists votes($key)]} {
            incr votes($key)
        } else {
            set votes($key) 1
        }
    }
    set best root
    set best_votes -1
    foreach key [lsort [array names votes]] {
        if {$votes($key) > $best_votes} {
            set best $key
            set best_votes $votes($key)
        }
    }
    return [expr {$best eq "root" ? $core_root : [$block findNet $best]}]
}

# Create one group in each tile whose rows cover at least a quarter of it, at the centre of that
# row area, in the rows nearest it. Every input is tied to the group's TIELO, every output is left
# open. The spares stay firm through the timing-driven placement, which would pull them out of
# their tiles, and the placement stage frees them for the legalizer.
set scan_enable [$block findNet scan_en]
set order {inv0 buf0 nand20 nor20 xor20 aoi210 tielo0 oai210 ao220 flop0 flop1 nand21 nor21 inv1}
set groups 0
set skipped 0
set spare_cells {}
array set created {}
set spare_gates {}
set spare_ties {}
set tile_file [open $env(REPORTS_DIR)/spare_tiles.txt w]
puts $tile_file "# tile x0 y0 x1 y1 (um), kind, spare flop clock nets"
foreach tile $tiles {
    lassign $tile column row width height kind
    set box [tile_box $tile]
    lassign $box x0 y0 x1 y1
    set pieces [row_pieces $box]
    set area 0
    set sum_x 0.0
    set sum_y 0.0
    foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        set piece_area [expr {double($px1 - $px0) * ($py1 - $py0)}]
        set area [expr {$area + $piece_area}]
        set sum_x [expr {$sum_x + $piece_area * ($px0 + $px1) / 2.0}]
        set sum_y [expr {$sum_y + $piece_area * ($py0 + $py1) / 2.0}]
    }
    if {$area < 0.25 * ($x1 - $x0) * double($y1 - $y0)} {
        incr skipped
        continue
    }
    set cx [expr {$sum_x / $area}]
    set cy [expr {$sum_y / $area}]
    set prefix spare_${column}_${row}_

    # Flops: one on the tile's clock, and over egress a second on fab_clk
    set clocks [list [tile_clock $box]]
    if {$kind eq "egress"} {
        set clocks [list $core_root $fab_root]
    }
    set cells {}
    foreach item $order {
        regexp {^([a-z]+[0-9]*?)([0-9])$} $item -> spare_kind index
        if {$spare_kind eq "flop" && $index >= [llength $clocks]} {
            continue
        }
        lappend cells [list $spare_kind $index]
    }

    # Fill the rows nearest the centre outwards, each from the centre of its piece
    set keyed {}
    foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        lappend keyed [list [expr {abs(($py0 + $py1) / 2.0 - $cy)}] $piece]
    }
    set next 0
    set tie_net [odb::dbNet_create $block ${prefix}tie]
    lappend spare_ties $tie_net
    foreach item [lsort -real -index 0 $keyed] {
        if {$next >= [llength $cells]} {
            break
        }
        lassign [lindex $item 1] px0 py0 px1 py1 row_object
        set fit {}
        set width 0
        while {$next < [llength $cells]} {
            lassign [lindex $cells $next] spare_kind index
            set cell_width [spare_width $spare_master($spare_kind)]
            if {$width + $cell_width > $px1 - $px0} {
                break
            }
            incr width $cell_width
            lappend fit [lindex $cells $next]
            incr next
        }
        set x [expr {max($px0, min($px1 - $width, round($cx - $width / 2.0)))}]
        set x [expr {$px0 + (($x - $px0) / $site_width) * $site_width}]
        foreach cell $fit {
            lassign $cell spare_kind index
            set master $spare_master($spare_kind)
            set inst [odb::dbInst_create $block $master $prefix$spare_kind$index]
            set pad [expr {([spare_width $master] - [$master getWidth]) / 2}]
            $inst setOrient [$row_object getOrient]
            $inst setLocation [expr {$x + $pad}] $py0
            $inst setPlacementStatus FIRM
            lappend spare_cells $inst
            incr x [spare_width $master]
            if {[info exists created($spare_kind)]} {
                incr created($spare_kind)
            } else {
                set created($spare_kind) 1
            }
            if {$spare_kind eq "tielo"} {
                [$inst findITerm L] connect $tie_net
                lappend spare_gates $inst
            } elseif {$spare_kind eq "flop"} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect [lindex $clocks $index]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                        $iterm connect $tie_net
                    }
                }
                lappend spare_gates $inst
            }
        }
    }
    if {$next < [llength $cells]} {
        error "Spares: tile $column $row has too little row area for its group"
    }
    set clock_names {}
    foreach net $clocks {
        lappend clock_names [$net getName]
    }
    puts $tile_file [format "%s %.3f %.3f %.3f %.3f %s %s" [string trimright $prefix _] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        $kind [join $clock_names ,]]
    incr groups
}
close $tile_file

# Keep every spare gate and tie, which repair would otherwise remove or resize; flops stay free,
# since the clock tree builder stops at a sink that it may not touch
foreach object [concat $spare_gates $spare_ties] {
    $object setDoNotTouch 1
}

# Report the counts and area
set spare_count 0
set spare_area 0.0
foreach spare_kind [lsort [array names created]] {
    set master $spare_master($spare_kind)
    incr spare_count $created($spare_kind)
    set spare_area [expr {$spare_area + $created($spare_kind) * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    puts [format "Spares: %4d %s" $created($spare_kind) $spare_kind]
}
set fab_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq $fab_root} {
        incr fab_flops
    }
}
puts [format "Spares: %d groups (%d tiles with too little row area), %d cells, %.1f um2, %d spare flops on fab_clk" \
    $groups $skipped $spare_count $spare_area $fab_flops]
if {$fab_flops < 9} {
    error "Spares: only $fab_flops spare flops on fab_clk, fewer than nine"
}
