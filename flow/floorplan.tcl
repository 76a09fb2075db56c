# Floorplan

set_thread_count $env(NUM_CORES)
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at 52% starting utilization, 1.5:1 with the long side north to south
set utilization 0.52
set aspect 1.5
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]

# Leave eight rows between core and die for pins and the power grid's edge
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Keep an outline from an earlier release where one is given, so that the chip takes either
if {[info exists env(DIE_AREA)] && $env(DIE_AREA) ne ""} {
    lassign $env(DIE_AREA) die_x0 die_y0 die_width die_height
    lassign $env(CORE_AREA) margin core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $margin}]
    set core_height [expr {$core_y1 - $core_y0}]
    if {$die_x0 != 0 || $die_y0 != 0 || abs($core_y0 - $margin) > 1e-6 || abs($die_width - $core_x1 - $margin) > 1e-6} {
        puts "Floorplan: the kept outline must start at the origin with an even margin"
        exit 1
    }
}
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts [format "Floorplan: utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Check the M7 track origin against the rules
source $env(RULES_DIR)/rules.tcl
set m7 [[[ord::get_db] getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
if {abs($origin - $rule_m7_origin) > 0.0005} {
    puts "Floorplan: M7 track origin $origin differs from the rules' $rule_m7_origin"
    exit 1
}

# Block every reserved M7 track across the die
set step [expr {round($rule_m7_group * $rule_m7_pitch * $dbu)}]
set half_width [expr {round($rule_m7_width * $dbu / 2)}]
set first [expr {round(($rule_m7_origin + $rule_m7_reserved_index * $rule_m7_pitch) * $dbu)}]
set die [$block getDieArea]
set reserved 0
for {set x $first} {$x < [$die xMax]} {incr x $step} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "Floorplan: $reserved reserved M7 tracks blocked"

write_db $env(OUTPUT_DB)
