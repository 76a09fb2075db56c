# Placement

set_thread_count $env(NUM_CORES)
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $env(INPUT_DB)
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

# Insert taps; the macro stage has already cut the rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0
global_connect

# Pad every cell with five or more signal pins
source $env(RULES_DIR)/rules.tcl
source [file join [file dirname [info script]] padding.tcl]

# Place once to find where the flops are
set density 0.62
global_placement -density $density

# Spare cells, in a release whose flow settings name a spare script: created at
# the centre of free row area in each tile, before the chains are stitched
if {[info exists ::env(SPARE_SCRIPT)] && $::env(SPARE_SCRIPT) ne ""} {
    source $::env(SPARE_SCRIPT)
}
source [file dirname [info script]]/scan_stitch.tcl

# Buffer each port that meets logic rather than one register, buffer or
# inverter.
# Buffering every port instead crowded the output stage's memory pins and
# left the router with over 500 violations there.
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk}} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set ends [$net getITerms]
    } else {
        set ends [lsearch -all -inline -not [list [$net getFirstOutput]] NULL]
    }
    set plain [expr {[llength $ends] == 1}]
    foreach iterm $ends {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} {
            set plain 0
        }
    }
    if {!$plain} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name port_buffer -net_name port_net
        lappend buffered [$bterm getName]
    }
}
puts "Place: port buffers on [join $buffered { }]"

# Keep the port buffers through every later repair, which would take them out again
set_dont_touch [get_cells port_buffer*]

# Place again with the chains and port buffers in, for timing
global_placement -density $density -timing_driven -incremental
estimate_parasitics -placement

# Give scan_en a buffer tree of its own
set_max_fanout 24 [get_ports scan_en]
repair_design
repair_timing -setup

# Free the spares for the legalizer
if {[info exists spare_cells]} {
    foreach inst $spare_cells {
        $inst setPlacementStatus PLACED
    }
}

# Drop the density blockages, which the legalizer would take as hard
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report the utilization and each clock's worst setup path
report_design_area
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_wns
report_tns

write_db $env(OUTPUT_DB)
write_def [file rootname $env(OUTPUT_DB)].def
