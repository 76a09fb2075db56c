# Hand-off constraints

set design $env(DESIGN_NAME)
set mode $env(HANDOFF_MODE)
set corner $env(HANDOFF_CORNER)
set folder $env(HANDOFF_DIR)
set source_sdc $env(CONSTRAINTS_DIR)/$mode.sdc
puts "Hand-off SDC: $mode mode at $corner"

# Read the routed design at one corner
set corner_libs [dict get {SS LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib [concat $env($corner_libs) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $env(HANDOFF_DEF)
set spef [string map [list % $corner] $env(HANDOFF_SPEF)]
read_spef $spef

# Constrain as sign-off does, with the clocks propagated
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
# Read the parasitics again, because the arrival query in the constraints
# fixes the port nets' models before the later set_load reaches them.
read_spef $spef

# Read back the reference register of each clock
file mkdir $folder/logs
set held $folder/logs/${design}_${mode}_$corner.timer.sdc
write_sdc -no_timestamp -digits 6 $held
set file [open $held]
set references {}
foreach line [split [read $file] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $file
if {![dict size $references]} {
    error "no port delay of $source_sdc counts from a reference register"
}

# Measure the late and early arrival at each reference register
set arrival {}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock has the reference registers [dict keys $pins], one was expected"
    }
    set pin [lindex [dict keys $pins] 0]
    set reaching [lmap reached [get_property [get_pins $pin] clocks] { get_name $reached }]
    if {$reaching ne $clock} {
        error "$pin is reached by '$reaching', not by $clock alone"
    }
    dict set arrival max $clock [get_property [get_pins $pin] arrival_max_rise]
    dict set arrival min $clock [get_property [get_pins $pin] arrival_min_rise]
    puts [format "Hand-off SDC: %s counts from %s, late %.3f ps, early %.3f ps" $clock $pin [dict get $arrival max $clock] [dict get $arrival min $clock]]
}

# Rewrite the sign-off constraints with the reference registers named
set clock_of {}
set objects_of {}
set lines {}
set propagated 0
set file [open $source_sdc]
set text [split [string trimright [read $file] \n] \n]
close $file
lset text 0 "[lindex $text 0] at $corner"
while {[llength $text]} {
    set text [lassign $text line]
    if {$line eq "" && !$propagated && [llength [lsearch -all -regexp $lines {^create_clock }]]} {
        # Propagate the clocks in the file, since a timer without the sign-off command keeps them ideal
        lappend lines "set_propagated_clock \[all_clocks\]"
        set propagated 1
    }
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
        # Inline the common part, so that each file stands alone
        set file [open [file join [file dirname $source_sdc] $name]]
        set text [concat [split [string trimright [read $file] \n] \n] $text]
        close $file
    } elseif {[regexp {^source \S*/sdc\.tcl$} $line]} {
        lappend lines "# At $corner the clock pin of the register nearest the mean stands for it."
        lappend lines "# The timer takes its late arrival for -max budgets and its early one for -min:"
        dict for {clock pins} $references {
            lappend lines [format "#   %s at %s, late %.3f ps, early %.3f ps" $clock [lindex [dict keys $pins] 0] [dict get $arrival max $clock] [dict get $arrival min $clock]]
        }
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        if {![dict exists $arrival max $clock]} {
            error "$source_sdc: $clock has no reference register in the timer"
        }
        dict set clock_of $name $clock
    } elseif {[regexp {^set (\w+) (\[get_\w+ .*\])$} $line -> name objects]} {
        dict set objects_of $name $objects
    } elseif {[regexp {^set (\w+) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> name value]} {
        # Write periods and budgets as their values
        dict set objects_of $name $value
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> command name side budget objects]} {
        set clock [dict get $clock_of $name]
        set pin [lindex [dict keys [dict get $references $clock]] 0]
        lappend lines "$command -clock $clock -reference_pin \[get_pins {$pin}\] -$side $budget $objects"
    } else {
        lappend lines $line
    }
}

# Put the port groups and values in place of their variables, longest name first
set groups {}
foreach name [lsort -decreasing [dict keys $objects_of]] {
    lappend groups "\$$name" [dict get $objects_of $name]
}
set plain {}
foreach line $lines {
    if {![string match #* $line]} {
        set line [string map $groups $line]
    }
    lappend plain $line
}

# Refuse anything that a plain SDC reader cannot take
if {!$propagated} {
    error "$source_sdc creates no clock ahead of a blank line"
}
foreach line $plain {
    if {[string match #* $line]} {
        continue
    }
    if {[regexp {^\s*(set|source|proc) |(^|\s)\$\w|\{\*\}|at_mean_arrival|mean_clock_arrival|info script} $line]} {
        error "the hand-off SDC would keep '$line'"
    }
}

# Write the file
set output $folder/${design}_${mode}_$corner.sdc
set file [open $output w]
set title [lindex $plain 0]
puts $file "$title, written by make views (scripts/handoff_sdc.tcl)"
puts $file [join [lrange $plain 1 end] \n]
close $file
puts "Hand-off SDC: wrote $output"
