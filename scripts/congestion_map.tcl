# Congestion map of a placed layout

# Check the inputs
foreach name {CONGESTION_DEF CONGESTION_IMAGE CONGESTION_SUMMARY CONGESTION_TITLE RULES_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS NUM_CORES} {
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        error "Congestion: $name is not set"
    }
}
foreach file [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS) $env(CONGESTION_DEF) $env(RULES_DIR)/rules.tcl] {
    if {![file readable $file]} {
        error "Congestion: cannot read $file"
    }
}
if {![gui::supported]} {
    error "Congestion: this OpenROAD has no GUI to draw the heat map"
}
set report_file [file rootname $env(CONGESTION_SUMMARY)].rpt
set gcell_file [file rootname $env(CONGESTION_IMAGE)].csv
file delete $env(CONGESTION_IMAGE) $env(CONGESTION_SUMMARY) $report_file $gcell_file
set_thread_count $env(NUM_CORES)

# Read the kit and the placed layout
puts "Congestion: reading $env(CONGESTION_DEF)"
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $env(CONGESTION_DEF)
source $env(RULES_DIR)/rules.tcl

# Set the routing stage's layers and reserve
set_routing_layers -signal M2-M7 -clock [join $rule_trunk_layers -]
set reserve 0.25
set_global_routing_layer_adjustment M2-M7 $reserve

# Block M5 over the open strip beside some macros' pins, as the routing stage does
source [file join [file dirname [info script]] .. flow macro_pin_blocks.tcl]

# Macros, which the map shades
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Route globally as the routing stage does. Congestion is allowed, so that
# a layout that overflows still gets its map instead of stopping the router.
# Timing is not read, so no net gets the critical-net priority that it has in
# the routing stage, and the trunk rule is left out, since the clock nets are
# not buffered yet.
puts "Congestion: global route"
set start [clock seconds]
utl::teeStringBegin
global_route -congestion_report_file $report_file -verbose -allow_congestion
set route_log [utl::teeStringEnd]
set route_seconds [expr {[clock seconds] - $start}]

# Take the overflow from the router's final report
set report_start [string first "Final congestion report:" $route_log]
if {$report_start < 0} {
    error "Congestion: the router gave no final congestion report"
}
set layer_table {}
foreach line [lrange [split [string range $route_log $report_start end] \n] 1 end] {
    lappend layer_table $line
    if {[string match "Total *" $line]} {
        break
    }
}
set layer_table [join $layer_table \n]
if {![regexp {Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> total_usage \
    horizontal_overflow vertical_overflow overflow]} {
    error "Congestion: no total in the router's congestion report"
}

# Read the usage and capacity of each layer's gcells, as the map shows them
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set gcell_size [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]
set layer_names {M2 M3 M4 M5 M6 M7}

proc read_grid {getter} {
    global grid tech columns rows layer_names
    set result {}
    foreach name $layer_names {
        set layer [$tech findLayer $name]
        set values {}
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                lappend values [expr {int([$grid $getter $layer $column $row])}]
            }
        }
        dict set result $name $values
    }
    return $result
}

set usage [read_grid getUsage]
set capacity [read_grid getCapacity]

# Name each macro by its role
proc macro_label {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set lane ""
    if {[regexp {g_lane\[(\d+)\]} $name -> index]} {
        set lane "lane $index "
    }
    foreach {pattern format} {
        {u_history\.g_buffer\[(\d+)\]} "history %s"
        {u_products_(n\d+)} "products %s"
        {u_stage(\d+)\.u_line} "FFT line %s"
        {u_reorder} "reorder"
        {u_window_table} "window table"
        {u_egress\.\w+\.u_(high|low)\.} "egress %s"
    } {
        if {[regexp $pattern $name -> part]} {
            return "$lane[format $format $part]"
        } elseif {[regexp $pattern $name]} {
            return "$lane$format"
        }
    }
    return [[$inst getMaster] getName]
}

# Draw the heat map of all layers with the macros outlined and named
proc save_picture {} {
    global env block macros overflow gcell_size reserve gcell_file
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Layer All
    gui::set_heatmap Routing Type Congestion
    gui::set_heatmap Routing ShowLegend 1

    foreach inst $macros {
        gui::highlight_inst [$inst getName] 1
        set box [$inst getBBox]
        add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
            -anchor center -color white -size 9 [macro_label $inst]
    }
    add_label -position [list [expr {$width / 2}] [expr {$height + 13}]] -anchor center -color white -size 14 \
        "$env(CONGESTION_TITLE): global route congestion, M2 to M7"
    add_label -position [list [expr {$width / 2}] [expr {$height + 6}]] -anchor center -color gray -size 10 \
        [format "Overflow %d. Colour: share of the tracks in use in each gcell, worse direction, with blockages and the %d%% reserve counted as used." \
            $overflow [expr {round($reserve * 100)}]]
    add_label -position [list [expr {$width / 2}] -2] -anchor center -color gray -size 10 \
        [format "Die %.1f x %.1f um, gcells of %.2f um, macros shaded" $width $height $gcell_size]

    # Dump the map first, which fails where the router left no data to draw
    gui::dump_heatmap Routing $gcell_file
    save_image -area [list -4 -6 [expr {$width + 30}] [expr {$height + 18}]] -resolution 0.15 $env(CONGESTION_IMAGE)
    puts "Congestion: map in $env(CONGESTION_IMAGE)"
}

# Draw offscreen where no display is set
if {![info exists env(DISPLAY)]} {
    set env(QT_QPA_PLATFORM) offscreen
}
gui::show save_picture false
if {![file exists $env(CONGESTION_IMAGE)]} {
    error "Congestion: no map was saved"
}

# Route again without the signal nets, to find the tracks that blockages and the reserve take
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Congestion: routing again without the $removed signal nets"
utl::redirectStringBegin
global_route -allow_congestion
utl::redirectStringEnd
set blocked [read_grid getUsage]

proc gcell_place {column row {span 1}} {
    global grid_x grid_y dbu columns rows
    set last_column [expr {min($column + $span, $columns)}]
    set last_row [expr {min($row + $span, $rows)}]
    return [format "x %.1f-%.1f y %.1f-%.1f um" \
        [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_x $last_column] / double($dbu)}] \
        [expr {[lindex $grid_y $row] / double($dbu)}] [expr {[lindex $grid_y $last_row] / double($dbu)}]]
}

# Name the macro that a point lies over, or the nearest one
proc macro_near {x y} {
    global macros dbu
    set best ""
    foreach inst $macros {
        set box [$inst getBBox]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best_distance == 0} {
        return "over [macro_label $best]"
    }
    return [format "%.1f um from %s" [expr {$best_distance / $dbu}] [macro_label $best]]
}

proc gcell_centre {column row {span 1}} {
    global grid_x grid_y columns rows
    set last_column [expr {min($column + $span, $columns)}]
    set last_row [expr {min($row + $span, $rows)}]
    return [list [expr {([lindex $grid_x $column] + [lindex $grid_x $last_column]) / 2}] \
        [expr {([lindex $grid_y $row] + [lindex $grid_y $last_row]) / 2}]]
}

# Rank each layer's gcells by the share of their free tracks that the wires take
set hot_count 5
set layer_lines {}
foreach name $layer_names {
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    set ranked {}
    set above_90 0
    set full 0
    set over 0
    set wire_counts {}
    set free_counts {}
    set index 0
    foreach total [dict get $usage $name] tracks [dict get $capacity $name] taken [dict get $blocked $name] {
        set free [expr {$tracks - $taken}]
        set wires [expr {$total - $taken}]
        if {$free > 0} {
            set percent [expr {100.0 * $wires / $free}]
        } elseif {$wires > 0} {
            set percent 1000.0
        } else {
            set percent 0.0
        }
        lappend wire_counts $wires
        lappend free_counts $free
        if {$percent >= 90.0} {
            incr above_90
            lappend ranked [list $percent $wires $free [expr {$index / $rows}] [expr {$index % $rows}]]
        }
        if {$wires >= $free && $wires > 0} {
            incr full
        }
        if {$wires > $free} {
            incr over
        }
        incr index
    }

    # Leave out gcells that blockages have all but closed, since pin access alone fills their few tracks
    set open_counts [lsort -integer [lsearch -all -inline -not -exact $free_counts 0]]
    set least_free [expr {max(1, [lindex $open_counts [expr {[llength $open_counts] / 2}]] / 2)}]
    set open_ranked {}
    foreach entry $ranked {
        if {[lindex $entry 2] >= $least_free} {
            lappend open_ranked $entry
        }
    }

    # Order gcells of equal share by the share of the 5 by 5 gcells around them
    set ordered {}
    foreach entry $open_ranked {
        lassign $entry percent wires free column row
        set wires_around 0
        set free_around 0
        for {set near_column [expr {max(0, $column - 2)}]} {$near_column <= min($columns - 1, $column + 2)} {incr near_column} {
            for {set near_row [expr {max(0, $row - 2)}]} {$near_row <= min($rows - 1, $row + 2)} {incr near_row} {
                set near [expr {$near_column * $rows + $near_row}]
                incr wires_around [lindex $wire_counts $near]
                incr free_around [lindex $free_counts $near]
            }
        }
        lappend ordered [list {*}$entry [expr {$free_around > 0 ? 100.0 * $wires_around / $free_around : 0.0}]]
    }
    lappend layer_lines [format "%s (%s): %d gcells at 90%% or more, %d full, %d over; listed with %d or more free tracks" \
        $name [expr {$horizontal ? "horizontal" : "vertical"}] $above_90 $full $over $least_free]

    # List one gcell per spot, skipping those within 10 gcells of one listed
    set listed {}
    foreach entry [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 5 $ordered]] {
        lassign $entry percent wires free column row around
        set near 0
        foreach place $listed {
            if {abs([lindex $place 0] - $column) <= 10 && abs([lindex $place 1] - $row) <= 10} {
                set near 1
                break
            }
        }
        if {$near} {
            continue
        }
        lappend listed [list $column $row]
        lappend layer_lines [format "  %5.1f%%  %2d of %2d free tracks, %3.0f%% around  %s, %s" $percent $wires $free \
            $around [gcell_place $column $row] [macro_near {*}[gcell_centre $column $row]]]
        if {[llength $listed] == $hot_count} {
            break
        }
    }
}

# Rank areas of 10 by 10 gcells by the share of free tracks taken, the worse of the two directions
set tile 10
set tiles {}
for {set tile_column 0} {$tile_column < $columns} {incr tile_column $tile} {
    for {set tile_row 0} {$tile_row < $rows} {incr tile_row $tile} {
        set worst 0.0
        foreach side {HORIZONTAL VERTICAL} {
            set wires 0
            set free 0
            foreach name $layer_names {
                if {[[$tech findLayer $name] getDirection] ne $side} {
                    continue
                }
                set totals [dict get $usage $name]
                set tracks [dict get $capacity $name]
                set taken [dict get $blocked $name]
                for {set column $tile_column} {$column < min($tile_column + $tile, $columns)} {incr column} {
                    for {set row $tile_row} {$row < min($tile_row + $tile, $rows)} {incr row} {
                        set index [expr {$column * $rows + $row}]
                        incr wires [expr {[lindex $totals $index] - [lindex $taken $index]}]
                        incr free [expr {[lindex $tracks $index] - [lindex $taken $index]}]
                    }
                }
            }
            if {$free > 0} {
                set worst [expr {max($worst, 100.0 * $wires / $free)}]
            }
        }
        lappend tiles [list $worst $tile_column $tile_row]
    }
}
set area_lines {}
foreach entry [lrange [lsort -real -decreasing -index 0 $tiles] 0 $hot_count-1] {
    lassign $entry percent column row
    lappend area_lines [format "  %5.1f%%  %s, %s" $percent [gcell_place $column $row $tile] \
        [macro_near {*}[gcell_centre $column $row $tile]]]
}

# Write the summary
set summary [list \
    "$env(CONGESTION_TITLE): global route congestion" \
    "" \
    "Overflow $overflow ($horizontal_overflow horizontal, $vertical_overflow vertical), usage $total_usage% of the derated resources, routed in $route_seconds s" \
    "" \
    "Router's final report, M2 to M7 with a reserve of [expr {round($reserve * 100)}]% on each layer:" \
    $layer_table \
    "" \
    [format "Hottest gcells of %.2f um: wires against the tracks that blockages and the reserve leave free, and the same share over the 5 by 5 gcells around" $gcell_size] \
    {*}$layer_lines \
    "" \
    [format "Hottest areas of %.1f um, the worse direction:" [expr {$gcell_size * $tile}]] \
    {*}$area_lines]
set file [open $env(CONGESTION_SUMMARY) w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
puts "Congestion: summary in $env(CONGESTION_SUMMARY)"
