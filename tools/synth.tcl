# Synthesis of rid_imager

proc setting {name} { return $::env($name) }

set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting SYNTH_THREADS]

# Read cells first, since the first library sets the units, and memories last
read_liberty {*}[setting SYNTH_CELL_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]

# Bar flops without a scan twin, scan flops and the platform's barred sizes
set_dont_use [setting SYNTH_DONT_USE]

# Estimate wires from the kit
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_RC]

# Keep every register of the RTL, uninverted, so that the netlist pairs with it by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fab_rst_n}

# Weigh the SLVT flavour against its leakage, to hold its share of cells down
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE]]

# Read the design
set sources {}
foreach line [split [string trim [read [set list [open [setting SYNTH_FILES]]]]] "\n"] {
    lappend sources [string trim $line]
}
close $list

# Override parameters of the top only when asked, for the other lane counts
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
    puts "parameters: $::env(SYNTH_PARAMETERS)"
}
read_rtl -top [setting SYNTH_TOP] {*}$parameters {*}$sources
link_design

# Read the constraints of the main mode
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Count port budgets from the registers' clock edge, as sign-off counts them from the mean arrival
set_clock_latency 0 [all_clocks]

# Aim past the sign-off derate, to leave room for scan and placement
set_timing_derate -late [setting SYNTH_LATE_DERATE]

# Keep every instantiated clock gate, even one that looks always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

# Synthesize
synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES]

# Report
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv

# Count the threshold flavours
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
    incr total
}
set slvt [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [open $reports/flavours.txt w]
foreach flavour {R L SL other} {
    puts $summary [format "%-6s %7d" $flavour [dict get $counts $flavour]]
}
puts $summary [format "%-6s %7d" total $total]
puts $summary [format "SLVT share %.1f%%" $slvt]
close $summary
puts [format "cells %d, SLVT %.1f%% (RVT %d, LVT %d, SLVT %d)" $total $slvt \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]

# Write the netlist
write_netlist [setting SYNTH_NETLIST]

# Stop on too many SLVT cells
if {$slvt > [setting SYNTH_MAX_SLVT]} {
    puts stderr [format "SLVT share %.1f%% is over %s%%" $slvt [setting SYNTH_MAX_SLVT]]
    exit 1
}
