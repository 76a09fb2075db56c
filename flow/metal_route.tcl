# Metal-only change: route the changed nets with every other net held

set_thread_count $env(NUM_CORES)
set started [clock seconds]

proc fail {text} {
    puts "Metal route: $text"
    exit 1
}

# Read the patched DEF into a scratch session
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $env(INPUT_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set list [open $env(METAL_NETS)]
while {[gets $list line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "changed net $name is not in $env(INPUT_DEF)"
    }
    if {[$net getWire] ne "NULL"} {
        fail "changed net $name still has wiring"
    }
    dict set changed $name $net
}
close $list
puts "Metal route: [dict size $changed] changed nets"

# Hold every other routed net as special wiring, which the router neither moves nor routes again
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set outline [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$outline xMin]}] \
                [expr {[$shape yMin] - [$outline yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Metal route: $held nets held as $boxes special shapes"

# Route the changed nets on M2 to M5, reaching M1 pins through V1
set_routing_layers -signal $env(METAL_BOTTOM_LAYER)-$env(METAL_TOP_LAYER)
global_route -guide_file $env(REPORTS_DIR)/metal_route.guide -congestion_report_file $env(REPORTS_DIR)/metal_congestion.rpt
detailed_route -bottom_routing_layer $env(METAL_BOTTOM_LAYER) -top_routing_layer $env(METAL_TOP_LAYER) \
    -output_drc $env(REPORTS_DIR)/metal_route_drc.rpt -skip_antennas -no_timing

# Check that every changed net with two or more pins is routed
foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        fail "changed net $name has no wiring after routing"
    }
}

write_def $env(OUTPUT_DEF)
puts "Metal route: wrote $env(OUTPUT_DEF) in [expr {[clock seconds] - $started}] s"
