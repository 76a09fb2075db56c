# Worst timing paths of one corner

# Check the inputs
foreach name {PATHS_LIBS PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CHECK PATHS_SUMMARY PATHS_REPORT TECH_LEF SC_LEF ADDITIONAL_LEFS NUM_CORES} {
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        error "Worst paths: $name is not set"
    }
}
foreach file [concat $env(PATHS_LIBS) $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS) $env(PATHS_DEF) $env(PATHS_SPEF) $env(PATHS_SDC)] {
    if {![file readable $file]} {
        error "Worst paths: cannot read $file"
    }
}
if {![dict exists {setup max hold min} $env(PATHS_CHECK)]} {
    error "Worst paths: PATHS_CHECK must be setup or hold, not $env(PATHS_CHECK)"
}
set check $env(PATHS_CHECK)
set side [dict get {setup max hold min} $check]
set path_count 5
set_thread_count $env(NUM_CORES)

# Run a reading step and fail on any warning that it gives
proc read_cleanly {what script} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $script} message options]
    set text [utl::teeStringEnd]
    if {$code} {
        return -options $options $message
    }
    if {[regexp {\[WARNING [A-Z]+-\d+\][^\n]*} $text warning]} {
        error "Worst paths: $what gave a warning: $warning"
    }
}

# Read the libraries and the routed layout
puts "Worst paths: reading [llength $env(PATHS_LIBS)] Liberty files"
foreach lib $env(PATHS_LIBS) {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
puts "Worst paths: reading $env(PATHS_DEF)"
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $env(PATHS_DEF)
set block [ord::get_db_block]
puts "Worst paths: reading $env(PATHS_SPEF)"
read_cleanly "reading the parasitics" {
    read_spef $env(PATHS_SPEF)
}

# Constrain the mode with propagated clocks and on-chip variation
puts "Worst paths: constraining with $env(PATHS_SDC)"
set ::clock_tree_built 1
read_cleanly "reading the constraints" {
    source $env(PATHS_SDC)
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because the port budgets ask for clock arrivals while
# the constraints are read, and the nets' reduced models then miss the port loads.
read_cleanly "reading the parasitics" {
    read_spef $env(PATHS_SPEF)
}

# Fail on a driven net without parasitics. Unused adder and memory outputs have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> unannotated text partial]} {
    error "Worst paths: cannot read the parasitic annotation report"
}
set listed [lsearch -all -inline -not [lmap line [split $text \n] { string trim $line }] {}]
if {[llength $listed] != $unannotated} {
    error "Worst paths: the annotation report lists [llength $listed] of $unannotated unannotated drivers"
}
set bare 0
foreach name $listed {
    set terminal [$block findITerm $name]
    if {$terminal eq "NULL"} {
        set terminal [$block findBTerm $name]
        if {$terminal eq "NULL"} {
            error "Worst paths: cannot find the unannotated driver $name"
        }
    }
    set net [$terminal getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr bare
    }
}
if {$bare > 0 || $partial > 0} {
    error "Worst paths: $bare driven nets without parasitics and $partial partly annotated in $env(PATHS_SPEF)"
}
puts "Worst paths: parasitics on every driven net, $unannotated unused outputs without"

# Write each summary line to the terminal and the summary file
set summary [open $env(PATHS_SUMMARY) w]
proc say {text} {
    puts $text
    puts $::summary $text
}

# Name the unit of an instance from its hierarchical name (g_lane[1].u_lane.u_fft.u_twiddle1 is lane 1 FFT twiddle 1)
proc unit_of {name} {
    set words {}
    foreach part [lrange [split $name .] 0 end-1] {
        regsub {^[ug]_} $part {} part
        if {$part in {lane front buffer macro cell}} {
            continue
        }
        if {[regexp {^([a-z]+)\[(\d+)\]$} $part -> word index] || [regexp {^([a-z_]*[a-z]{3})(\d+)$} $part -> word index]} {
            set part "$word $index"
        }
        lappend words [string map {_ { } fft FFT} $part]
    }
    if {![llength $words]} {
        return top
    }
    return [join $words]
}

# Say what a path starts or ends at: port, memory, clock gate or register
proc place_of {pin} {
    if {[$pin is_top_level_port]} {
        return "port [get_full_name $pin]"
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        set kind memory
    } elseif {[string match ICG* [$master getName]]} {
        set kind "clock gate"
    } else {
        set kind register
    }
    return "$kind, [unit_of $name]"
}

# Sort a cell into a group by its kind of logic
proc kind_of {master} {
    switch -regexp -- $master {
        {^(BUF|HB|INV)} { return "buffers" }
        {^(FA|HA|MAJ|XOR|XNOR)} { return "adders" }
        {^(AO|OA)} { return "and-or" }
        {^(NAND|NOR|AND|OR)} { return "gates" }
        default { return "other" }
    }
}

# Find the clock pin of the register or memory that launches a path
proc clock_pin_of {pin} {
    foreach candidate [get_pins -of_objects [$pin instance]] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_name $clock]
}

proc ps {value} {
    format %.1f $value
}

# Keep to paths through the cells that PATHS_THROUGH names, where it is set
set through {}
if {[info exists env(PATHS_THROUGH)] && $env(PATHS_THROUGH) ne ""} {
    set cells [get_cells $env(PATHS_THROUGH)]
    if {![llength $cells]} {
        error "Worst paths: no cell matches $env(PATHS_THROUGH)"
    }
    set through [list -through [get_pins -of_objects $cells -filter "direction == output"]]
    puts "Worst paths: only paths through the [llength $cells] cells of $env(PATHS_THROUGH)"
}

# Find the worst endpoints of each path group, then the worst of all
puts "Worst paths: finding the $path_count worst $check endpoints"
set ends [find_timing_paths {*}$through -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    error "Worst paths: no constrained $check paths"
}
set group_worst {}
set seen {}
set worst {}
foreach end $ends {
    if {[$end is_path_delay]} {
        set group "path delay"
    } elseif {[$end is_gated_clock]} {
        set group "gated clock"
    } elseif {[$end check_role] in {recovery removal}} {
        set group asynchronous
    } else {
        set group [clock_name [get_property $end endpoint_clock]]
    }
    if {![dict exists $group_worst $group]} {
        dict set group_worst $group [get_property $end slack]
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[llength $worst] < $path_count && ![dict exists $seen $endpoint]} {
        dict set seen $endpoint 1
        lappend worst [list $end $group]
    }
}

set corner [file rootname [file tail $env(PATHS_SPEF)]]
set mode [file rootname [file tail $env(PATHS_SDC)]]
say "Worst paths: $mode mode, $check at $corner, [llength $worst] worst endpoints"
say "Worst paths: worst slack of each group: [join [lmap {group slack} $group_worst { string cat $group " " [ps $slack] " ps" }] {, }]"

# Copy each path out of the timer first, since a later query of a pin's arrival
# starts a new search and frees the path ends that find_timing_paths returned.
set paths {}
foreach item $worst {
    lassign $item end group
    set steps {}
    foreach point [get_property $end points] {
        lappend steps [list [get_property $point pin] [get_property $point arrival]]
    }
    lappend paths [dict create group $group steps $steps \
        start [get_property $end startpoint] \
        finish [get_property $end endpoint] \
        slack [get_property $end slack] \
        launch_clock [clock_name [get_property $end startpoint_clock]] \
        capture_clock [clock_name [get_property $end endpoint_clock]] \
        arrival [sta::time_sta_ui [$end data_arrival_time]] \
        required [sta::time_sta_ui [$end data_required_time]] \
        margin [sta::time_sta_ui [$end margin]] \
        capture [sta::time_sta_ui [$end target_clk_delay]] \
        output_delay [$end is_output_delay] \
        path_delay [$end is_path_delay]]
}

# Break each path down into launch, logic, wires and capture
set rank 0
foreach path $paths {
    dict with path {}
    incr rank

    # Add up the cell and wire delays along the data path
    set cells {}
    set masters {}
    set wires {}
    set previous ""
    set previous_pin ""
    foreach step $steps {
        lassign $step pin time
        if {$previous ne "" && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
            set instance [get_full_name [$pin instance]]
            dict set masters $instance [get_property [$pin instance] ref_name]
            set delay [expr {$time - $previous}]
            if {[dict exists $cells $instance]} {
                set delay [expr {$delay + [dict get $cells $instance]}]
            }
            dict set cells $instance $delay
        } elseif {$previous ne ""} {
            lappend wires [list [expr {$time - $previous}] [get_full_name $previous_pin]]
        }
        set previous $time
        set previous_pin $pin
    }
    set first [lindex $steps 0 1]
    set last [lindex $steps end 1]

    # Split the arrival at the start into clock latency and the launch itself.
    # A max delay with -ignore_clock_latency counts the latency of neither clock.
    set ignored [expr {abs($last - $arrival) > 0.05}]
    set clock_pin [expr {[$start is_top_level_port] ? "" : [clock_pin_of $start]}]
    if {$clock_pin ne ""} {
        set latency [get_property $clock_pin arrival_${side}_rise]
        set launch_kind [expr {[string match memory* [place_of $start]] ? "memory read" : "clock to output"}]
        set arrival_line "launch clock [ps $latency][expr {$ignored ? { not counted} : {}}]"
        append arrival_line ", $launch_kind [ps [expr {$first - $latency}]]"
    } else {
        set arrival_line "input [ps $first]"
    }

    # Group the cells by kind of logic, and keep the slowest
    set kinds {}
    set ranked {}
    dict for {instance delay} $cells {
        set master [dict get $masters $instance]
        dict lappend kinds [kind_of $master] $delay
        lappend ranked [list $delay $instance $master]
    }
    set logic 0.0
    set groups {}
    foreach kind {adders and-or gates buffers other} {
        if {[dict exists $kinds $kind]} {
            set delays [dict get $kinds $kind]
            set sum [tcl::mathop::+ {*}$delays]
            set logic [expr {$logic + $sum}]
            lappend groups "$kind [llength $delays] [ps $sum]"
        }
    }
    set wire_sum [tcl::mathop::+ 0.0 {*}[lmap wire $wires { lindex $wire 0 }]]
    append arrival_line ", [dict size $cells] cells [ps $logic]"
    if {[llength $groups]} {
        append arrival_line " ([join $groups {, }])"
    }
    append arrival_line ", wires [ps $wire_sum]"

    # Give the capture side as the timer counts it
    set margin_name [expr {$output_delay ? "output delay" : "$check time"}]
    set required_line "capture clock [ps $capture][expr {$ignored ? { not counted} : {}}], $margin_name [ps $margin]"
    if {$launch_clock eq $capture_clock && !$path_delay && !$output_delay} {
        set edge [expr {$check eq "setup" ? [get_property [get_clocks $capture_clock] period] : 0.0}]
        set sign [expr {$check eq "setup" ? 1 : -1}]
        set adjustment [expr {$required - $edge - $capture + $sign * $margin}]
        append required_line ", uncertainty and pessimism removal [ps $adjustment]"
    }
    if {$clock_pin ne "" && $capture_clock ne "none" && !$ignored && !$output_delay} {
        append required_line ", skew [ps [expr {$latency - $capture}]]"
    }

    say ""
    say "$rank. slack [ps $slack] ps, $launch_clock to $capture_clock, group $group"
    say "   start [get_full_name $start] ([place_of $start])"
    say "   end   [get_full_name $finish] ([place_of $finish])"
    say "   arrival [ps $arrival]: $arrival_line"
    say "   required [ps $required]: $required_line"
    set slowest [lrange [lsort -real -decreasing -index 0 $ranked] 0 2]
    if {[llength $slowest]} {
        say "   slowest cells: [join [lmap cell $slowest { lassign $cell delay instance master; string cat $instance " " $master " " [ps $delay] }] {; }]"
    }
    set wire [lindex [lsort -real -decreasing -index 0 $wires] 0]
    if {$wire ne ""} {
        say "   longest wire: from [lindex $wire 1] [ps [lindex $wire 0]]"
    }
}
close $summary

# Keep the timer's own report of each path
close [open $env(PATHS_REPORT) w]
foreach path $paths {
    set start [dict get $path start]
    set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
    report_checks -path_delay $side -from $from -to [dict get $path finish] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $env(PATHS_REPORT)
}
puts "Worst paths: summary in $env(PATHS_SUMMARY), reports in $env(PATHS_REPORT)"
