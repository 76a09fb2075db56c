# Timing model against the block

set started [clock milliseconds]
set side [expr {[info exists env(COMPARE_SIDE)] ? $env(COMPARE_SIDE) : "block"}]
set mode $env(MODEL_MODE)
set corner $env(MODEL_CORNER)
set folder $env(COMPARE_DIR)
file mkdir $folder

proc say {text} {
    global side started
    puts [format "compare %s: %s (%.0f s)" $side $text [expr {([clock milliseconds] - $started) / 1000.0}]]
    flush stdout
}

# Allowed difference for one arc: a fixed part in ps and a share of the path's delay inside the block.
# The fixed part is for the model's tables, which hold two decimals and which the timer interpolates
# at the port's slew and load. The share is for the derates, which the model's check arcs carry and
# its delay arcs take from the timer that reads them, and for parasitics from another extractor.
set tolerance_ps [expr {[info exists env(MODEL_TOLERANCE_PS)] ? $env(MODEL_TOLERANCE_PS) : 1.0}]
set tolerance_share [expr {[info exists env(MODEL_TOLERANCE_SHARE)] ? $env(MODEL_TOLERANCE_SHARE) : 0.005}]

# Exceptions from ports, kept aside until the whole SDC is read.
# The real commands are called with plain lists, because OpenSTA reads each caller's command text as a list.
set held_exceptions {}
set delayed_inputs {}
foreach command {set_max_delay set_input_delay} {
    set origin [namespace origin $command]
    rename ::$command {}
    rename $origin [namespace qualifiers $origin]::real_$command
    interp alias {} ::real_$command {} [namespace qualifiers $origin]::real_$command
    interp alias {} $origin {} ::held_$command
    interp alias {} ::$command {} ::held_$command
}
proc held_set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
        set objects [lindex $args [expr {$from + 1}]]
        if {[llength $objects] && [llength [get_ports -quiet [lmap object $objects {get_full_name $object}]]] == [llength $objects]} {
            lappend ::held_exceptions $args
            return
        }
    }
    uplevel 1 [linsert $args 0 real_set_max_delay]
}
proc held_set_input_delay {args} {
    foreach port [lindex $args end] {
        lappend ::delayed_inputs [get_full_name $port]
    }
    uplevel 1 [linsert $args 0 real_set_input_delay]
}

# Worst slack of each port's arcs, keyed by port, check and clock, with the delay of that path inside the block
proc measure {ports} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set figures {}
    foreach name $ports {
        set port [get_ports $name]
        if {$name in $clock_ports} {
            continue
        }
        foreach delay {max min} {
            if {[get_property $port direction] eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
            }
            foreach end $ends {
                set start [get_property $end startpoint]
                set finish [get_property $end endpoint]
                set from_port [$start is_top_level_port]
                set to_port [$finish is_top_level_port]
                if {[get_property $port direction] eq "input" && !$to_port} {
                    set check [dict get {max setup min hold} $delay]
                    set key "$name $check [get_name [get_property $end endpoint_clock]]"
                } elseif {[get_property $port direction] eq "output" && !$from_port} {
                    set check [dict get {max late min early} $delay]
                    set key "$name $check [get_name [get_property $end startpoint_clock]]"
                } elseif {$from_port && $to_port} {
                    set key "[get_full_name $start] to [get_full_name $finish] $delay"
                } else {
                    continue
                }
                set slack [sta::time_sta_ui [$end slack]]
                set inside [expr {[[$end path] arrival] + [$end target_clk_delay]}]
                if {$from_port} {
                    set inside [expr {$inside - [[[$end path] start_path] arrival]}]
                }
                if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 0]} {
                    dict set figures $key [list $slack [sta::time_sta_ui $inside]]
                }
            }
        }
    }
    return $figures
}

if {[catch {

    # Read the block or the model
    if {$side eq "block"} {
        say "$mode mode at $corner, block $env(BLOCK_NETLIST)"
        foreach lib $env(BLOCK_LIBS) {
            read_liberty $lib
        }
        read_verilog $env(BLOCK_NETLIST)
        link_design $env(DESIGN_NAME)
        read_spef $env(BLOCK_SPEF)

        # Accept drivers without parasitics only where their net has no load, such as an adder's unused carry
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        set lines [split [string trim $annotation] \n]
        if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
            error "unread parasitic annotation report: [lindex $lines 0]"
        }
        set partial [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
        if {$partial < 0 || ![regexp {^Found 0 partially} [lindex $lines $partial]]} {
            error "drivers with part of their parasitics, or an unread report: [lrange $lines $partial end]"
        }
        set unused 0
        foreach line [lrange $lines 1 $partial-1] {
            set pin [get_pins -quiet [string trim $line]]
            if {[llength $pin] != 1} {
                error "unread line of the parasitic annotation report: $line"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
                error "[get_full_name $pin] drives a load but has no parasitics in $env(BLOCK_SPEF)"
            }
            incr unused
        }
        if {$unused != $unannotated} {
            error "the parasitic annotation report lists $unused of $unannotated drivers"
        }
        say "block read, every driver with a load annotated ($unannotated without a load)"
    } else {
        read_liberty $env(MODEL_LIB)
        read_verilog $folder/wrapper.v
        link_design $env(DESIGN_NAME)_model
        foreach port [get_ports *] {
            if {[llength [get_pins -quiet u_model/[get_full_name $port]]] != 1} {
                error "the model has no pin [get_full_name $port]"
            }
        }
        if {[llength [get_pins u_model/*]] != [llength [get_ports *]]} {
            error "the model has [llength [get_pins u_model/*]] pins, the block [llength [get_ports *]] ports"
        }
        say "model $env(MODEL_LIB) read, [llength [get_ports *]] ports"
    }

    # Read the mode's constraints with the port delays counted from the clock pins.
    # The clocks are ideal until the SDC is read, so the delays take no reference register.
    read_sdc $env(MODEL_SDC)
    set_propagated_clock [all_clocks]

    # Time the inputs without input delay, the resets, against each clock pin in turn, without their max-delay exceptions
    set unclocked {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $delayed_inputs || [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
            continue
        }
        set clock_port 0
        foreach clock [all_clocks] {
            if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                set clock_port 1
            }
        }
        if {!$clock_port} {
            lappend unclocked $name
        }
    }
    foreach exception $held_exceptions {
        set from [lindex $exception [expr {[lsearch -exact $exception -from] + 1}]]
        set names [lmap object $from {get_full_name $object}]
        if {[llength [lmap name $names {if {$name ni $unclocked} {set name} else continue}]]} {
            eval [linsert $exception 0 real_set_max_delay]
        } else {
            say "timing [join $names] against the clock pins in place of set_max_delay [lrange $exception 0 end-2]"
        }
    }
    set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
    set figures [measure [lmap name $ports {if {$name in $unclocked} continue; set name}]]
    foreach clock [expr {[llength $unclocked] ? [all_clocks] : {}}] {
        real_set_input_delay 0 -clock $clock [get_ports $unclocked]
        dict for {key figure} [measure $unclocked] {
            dict set figures "$key from [get_name $clock]" $figure
        }
        unset_input_delay -clock $clock [get_ports $unclocked]
    }
    say "[dict size $figures] arcs timed"

    # Keep the figures for the comparison
    set channel [open $folder/$side.tsv w]
    dict for {key figure} $figures {
        puts $channel [join [list $key {*}$figure] \t]
    }
    close $channel
    if {$side eq "model"} {
        exit 0
    }

    # Stand the model in for the block in a wrapper with the block's ports
    set buses {}
    foreach name $ports {
        set direction [get_property [get_ports $name] direction]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set channel [open $folder/wrapper.v w]
    puts $channel "module $env(DESIGN_NAME)_model ([join [dict keys $buses] {, }]);"
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    puts $channel "  $env(DESIGN_NAME) u_model ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
    puts $channel "endmodule"
    close $channel

    # Time the model in a session of its own
    say "timing the model"
    set ::env(COMPARE_SIDE) model
    exec sta -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
    set model {}
    set channel [open $folder/model.tsv]
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] key slack
        dict set model $key [list $slack]
    }
    close $channel

    # Compare every arc of the block with the model's
    set failures 0
    set worst_key ""
    set worst 0.0
    set channel [open $folder/comparison.tsv w]
    puts $channel "arc\tblock_slack_ps\tmodel_slack_ps\tdifference_ps\tinside_ps\tallowed_ps"
    dict for {key figure} $figures {
        lassign $figure slack inside
        if {![dict exists $model $key]} {
            puts [format "FAIL %s: missing from the model (block slack %.2f ps)" $key $slack]
            incr failures
            continue
        }
        set other [lindex [dict get $model $key] 0]
        set difference [expr {$other - $slack}]
        set allowed [expr {$tolerance_ps + $tolerance_share * abs($inside)}]
        puts $channel [format "%s\t%.2f\t%.2f\t%.2f\t%.1f\t%.2f" $key $slack $other $difference $inside $allowed]
        if {abs($difference) > $allowed} {
            puts [format "FAIL %s: block %.2f ps, model %.2f ps, difference %+.2f ps over %.2f ps" $key $slack $other $difference $allowed]
            incr failures
        }
        if {abs($difference) >= abs($worst)} {
            set worst $difference
            set worst_key $key
        }
    }
    dict for {key figure} $model {
        if {![dict exists $figures $key]} {
            puts [format "FAIL %s: in the model only (model slack %.2f ps)" $key [lindex $figure 0]]
            incr failures
        }
    }
    close $channel
    set allowance [format "%.1f ps and %.1f%% of the delay inside the block" $tolerance_ps [expr {100 * $tolerance_share}]]
    set largest [format "largest difference %+.2f ps (%s)" $worst $worst_key]
    if {$failures} {
        say "MODEL FAIL $mode $corner: $failures of [dict size $figures] arcs missing or beyond $allowance, $largest"
        exit 1
    }
    say "MODEL PASS $mode $corner: [dict size $figures] arcs within $allowance, $largest"

} message]} {
    puts "compare $side: FAIL, $message"
    exit 1
}
