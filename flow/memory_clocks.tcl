# Memory gate clock nets

set_thread_count $env(NUM_CORES)
set flow_dir [file dirname [info script]]

# Read both corners
define_corners slow fast
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}
set_wire_rc -clock -layer M5

source $env(RULES_DIR)/rules.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/padding.tcl

estimate_parasitics -placement
puts "Memory clocks: before the move"
report_clock_latency -corner slow
report_worst_slack -max
report_worst_slack -min

# The tree builder gives each gate's own net a root buffer, so the gate would drive a buffer and
# not the macro pin. Take each such buffer out and let the gate drive its pin alone, as the strong
# gate cell is sized to do.
set block [ord::get_db_block]
set removed 0
set gates {}
set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $rule_clock_gates} {
        lappend candidates $inst
    }
}
foreach inst $candidates {
    set output [[$inst findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not [$output getITerms] [driver_of $output]]
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    if {[is_macro_clock $load]} {
        lappend gates $inst
        continue
    }
    set buffer [$load getInst]
    set buffer_input [tree_input $buffer]
    if {$buffer_input eq "" || [[$buffer getMaster] getName] in $rule_clock_gates} {
        continue
    }
    set buffer_net ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set buffer_net [$iterm getNet]
        }
    }
    if {$buffer_net eq "" || $buffer_net eq "NULL"} {
        continue
    }
    set pins [lsearch -all -inline -not [$buffer_net getITerms] [driver_of $buffer_net]]
    if {[llength $pins] != 1 || ![is_macro_clock [lindex $pins 0]]} {
        continue
    }
    set pin [lindex $pins 0]
    $pin disconnect
    $pin connect $output
    puts "Memory clocks: [$buffer getName] taken out between [$inst getName] and [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    odb::dbInst_destroy $buffer
    if {[llength [$buffer_net getITerms]] == 0} {
        odb::dbNet_destroy $buffer_net
    }
    lappend gates $inst
    incr removed
}
puts "Memory clocks: [llength $gates] memory gates, $removed root buffers taken out"

# A gate must hang on a net that feeds only tree cells, never on a leaf net among registers,
# because such a net could keep to neither the trunk layers nor the leaf ones. Move such a gate
# to the input net of the buffer that drives its leaf, one buffer earlier than the registers.
set moved 0
foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set has_registers 0
    foreach iterm [$leaf getITerms] {
        if {[is_clock_sink $iterm]} {
            set has_registers 1
        }
    }
    if {!$has_registers} {
        continue
    }
    set driver_inst [[driver_of $leaf] getInst]
    if {[[$driver_inst getMaster] getName] in $rule_clock_gates || [tree_input $driver_inst] eq ""} {
        error "Memory clocks: [$inst getName] shares [$leaf getName] with registers, driven by [$driver_inst getName], which is no tree buffer"
    }
    set upper [[tree_input $driver_inst] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    puts "Memory clocks: [$inst getName] moved from [$leaf getName] to [$upper getName]"
    incr moved
}
puts "Memory clocks: $moved gates moved off a leaf net"

# Give the trunk rule to the nets above the leaf drivers and take it off the others
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
    set is_trunk([$net getName]) 1
    assign_ndr -ndr $rule_trunk_ndr -net [$net getName]
}
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![info exists is_trunk([$net getName])]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "Memory clocks: [llength $trunk_nets] trunk nets with $rule_trunk_ndr, taken off $cleared leaf nets"

# Move the gates whose trunk pins stand on a strap band, as the tree stage does for its cells
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
array set trunk_spacing $rule_trunk_spacing
set m6_gap [expr {round($trunk_spacing(M6) * $dbu) + [[$tech findLayer M6] getWidth] / 2}]
set m5_gap [expr {[[$tech findLayer M5] getSpacing] + [[$tech findLayer M5] getWidth] / 2}]
set pin_gap [expr {[info exists env(CTS_TRUNK_PIN_GAP)] ? round($env(CTS_TRUNK_PIN_GAP) * $dbu) : 0}]
set cleared_cells [clear_trunk_pins M6 $m6_gap M5 $m5_gap [expr {round(0.1 * $dbu)}] $pin_gap 4 20 1]
puts "Memory clocks: [llength $cleared_cells] cells moved clear of the straps"
detailed_placement
foreach inst [concat $cleared_cells $held_clear] {
    $inst setPlacementStatus PLACED
}

# Repair setup, then hold at both corners, with the gates on their new nets. The tree's cells
# keep their places and sizes, since a resized neighbour would push them back onto a strap band.
estimate_parasitics -placement
set tree_cells [clock_tree_cells]
hold_clock_tree $tree_cells 1
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
hold_clock_tree $tree_cells 0
global_connect
check_placement

# Report timing after the move
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_wns
report_tns
report_worst_slack -min

write_db $env(OUTPUT_DB)
