# Clock tree check
# env(CHECK_DB) database to check
# env(CHECK_SPEF) optional parasitics; without it routed wires are extracted and others estimated
# env(SDC_FILE) timing constraints
# env(LIB_FILES) slow-corner cell Liberty
# env(ADDITIONAL_LIBS) macro Liberty
# env(PLATFORM_DIR) kit platform folder
# env(RULES_DIR) generated manufacturability rules
# env(NUM_CORES) thread count

set_thread_count $env(NUM_CORES)
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
source $env(RULES_DIR)/rules.tcl
puts "Clock check: [[ord::get_db_block] getName] from $env(CHECK_DB)"

# Load the parasitics that the database allows
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    read_spef $env(CHECK_SPEF)
    puts "Clock check: parasitics from $env(CHECK_SPEF)"
} elseif {$routed} {
    set spef [file rootname $env(CHECK_DB)].check.spef
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "Clock check: parasitics extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "Clock check: parasitics estimated from the placement"
}

# Hold each domain to the specification's skew and insertion delay, in ps
set skew_limit 80.0
set insertion_limit 350.0

# Hold each memory clock pin to the memories' Liberty limit on input transition, in ps
set macro_slew_limit 227.0

# Take a pin's latency midway between its early and late arrival, as the port budgets do
proc latency {pin clock} {
    set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0 - $edge}]
}

foreach pin $rule_macro_clock_pins {
    set macro_clock_pin($pin) 1
}

# Find the registers at the data ports
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(core_rst_n|fab_rst_n|scan_en|scan_mode)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set port_cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
foreach cell $port_cells {
    set at_port([get_full_name $cell]) 1
}

set failures 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set port_limit [expr {max(0.05 * $period, 30.0)}]

    # Gather the register and memory clock pins of this clock
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ni $rule_clock_gates} {
            lappend pins $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set key [$master getName]/[[$iterm getMTerm] getName]
            if {[info exists macro_clock_pin($key)]} {
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin ne "" && $name in [lmap one [get_property $pin clocks] {get_name $one}]} {
                    lappend pins $pin
                    set on_macro([get_full_name $pin]) 1
                }
            }
        }
    }

    # Take each pin once, since the timer counts some memories as registers too
    array unset seen_pin
    set unique {}
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        if {![info exists seen_pin($pin_name)]} {
            set seen_pin($pin_name) 1
            lappend unique $pin
        }
    }
    set pins $unique

    # Measure skew and insertion over all of them
    set count 0
    set sum 0.0
    set register_count 0
    set register_sum 0.0
    set earliest ""
    set latest ""
    set registers {}
    set groups(register) {}
    set groups(memory) {}
    foreach pin $pins {
        set time [latency $pin $name]
        if {$time eq ""} {
            continue
        }
        incr count
        set sum [expr {$sum + $time}]
        set pin_name [get_full_name $pin]
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
            set earliest [list $time $pin_name]
        }
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time $pin_name]
        }
        if {![info exists on_macro($pin_name)]} {
            incr register_count
            set register_sum [expr {$register_sum + $time}]
            lappend groups(register) [list $time $pin_name]
        } else {
            lappend groups(memory) [list $time $pin_name]
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[info exists at_port($cell)] && ![info exists on_macro($pin_name)]} {
            lappend registers [list $time $pin_name]
        }
    }
    if {$count == 0} {
        puts "Clock check: $name reaches no register"
        incr failures
        continue
    }
    set mean [expr {$sum / $count}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    puts [format "Clock check: %s, %d clock pins, latency %.1f to %.1f ps, mean %.1f ps" \
        $name $count [lindex $earliest 0] [lindex $latest 0] $mean]
    puts [format "Clock check: %s earliest %s, latest %s" $name [lindex $earliest 1] [lindex $latest 1]]
    set verdict [expr {$skew <= $skew_limit ? "met" : "MISSED"}]
    puts [format "Clock check: %s skew %.1f ps, limit %.1f ps, %s" $name $skew $skew_limit $verdict]
    if {$skew > $skew_limit} {
        incr failures
    }
    set verdict [expr {$insertion <= $insertion_limit ? "met" : "MISSED"}]
    puts [format "Clock check: %s insertion %.1f ps, limit %.1f ps, %s" $name $insertion $insertion_limit $verdict]
    if {$insertion > $insertion_limit} {
        incr failures
    }

    # Report the memory clock pins beside the registers, with the worst slew at a memory pin
    foreach group {register memory} {
        if {[llength $groups($group)] == 0} {
            continue
        }
        set sorted [lsort -real -index 0 $groups($group)]
        set first [lindex $sorted 0 0]
        set last [lindex $sorted end 0]
        puts [format "Clock check: %s %s pins %d, latency %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps" \
            $name $group [llength $sorted] $first $last [expr {$last - $first}] $last]
    }
    set worst_slew ""
    foreach entry $groups(memory) {
        set pin [get_pins [lindex $entry 1]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts [format "Clock check: %s memory pin %s latency %.1f ps, slew %.1f ps" $name [lindex $entry 1] [lindex $entry 0] $slew]
        if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew [lindex $entry 1]]
        }
    }
    if {$worst_slew ne ""} {
        set verdict [expr {[lindex $worst_slew 0] <= $macro_slew_limit ? "met" : "MISSED"}]
        puts [format "Clock check: %s memory pin slew worst %.1f ps at %s, limit %.1f ps, %s" $name \
            [lindex $worst_slew 0] [lindex $worst_slew 1] $macro_slew_limit $verdict]
        if {[lindex $worst_slew 0] > $macro_slew_limit} {
            incr failures
        }
    }

    # Hold the registers at the ports near the registers' mean arrival, as the port budgets count
    if {$register_count > 0} {
        set mean [expr {$register_sum / $register_count}]
    }
    set worst ""
    set over 0
    foreach register $registers {
        lassign $register time pin_name
        set offset [expr {abs($time - $mean)}]
        if {$offset > $port_limit} {
            incr over
        }
        if {$worst eq "" || $offset > [lindex $worst 0]} {
            set worst [list $offset $pin_name $time]
        }
    }
    if {$worst ne ""} {
        set verdict [expr {$over == 0 ? "met" : "MISSED"}]
        puts [format "Clock check: %s port registers %d, worst %s at %.1f ps, %.1f ps off the mean, limit %.1f ps, %d over, %s" \
            $name [llength $registers] [lindex $worst 1] [lindex $worst 2] [lindex $worst 0] $port_limit $over $verdict]
        if {$over > 0} {
            incr failures
        }
    }
}

if {$failures > 0} {
    puts "Clock check: $failures misses"
    exit 1
}
puts "Clock check: all met"
exit 0
