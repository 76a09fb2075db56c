# Port slack under the sign-off and hand-off constraints

set design $env(DESIGN_NAME)

# Time one mode and corner under one constraint file, in a session of its own
if {[info exists env(PORT_SLACK_TABLE)]} {
    set corner $env(PORT_SLACK_CORNER)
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

    # Constrain as sign-off does
    set ::clock_tree_built 1
    puts "Port slack: reading $env(PORT_SLACK_SDC)"
    read_sdc $env(PORT_SLACK_SDC)
    puts "Port slack: constraints read"
    set_propagated_clock [all_clocks]
    # Read the parasitics again, since the sign-off helper's arrival query comes before set_load
    read_spef $spef
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # Take the worst path from each input and to each output
    set table [open $env(PORT_SLACK_TABLE).new w]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set way -from
        } elseif {$direction eq "output"} {
            set way -to
        } else {
            continue
        }
        set row [list [get_full_name $port] $direction]
        foreach delay {max min} {
            set worst -
            foreach end [find_timing_paths $way $port -path_delay $delay -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend row $worst
        }
        puts $table [join $row \t]
    }
    close $table
    file rename -force $env(PORT_SLACK_TABLE).new $env(PORT_SLACK_TABLE)
    puts "Port slack: wrote $env(PORT_SLACK_TABLE)"
    flush stdout
    exit
}

# Modes, corners and the folder for tables and logs
set modes {func shift}
if {[info exists env(COMPARE_MODES)]} {
    set modes $env(COMPARE_MODES)
}
set corners {SS FF}
if {[info exists env(COMPARE_CORNERS)]} {
    set corners $env(COMPARE_CORNERS)
}
if {[info exists env(HANDOFF_SDC)] && [llength $modes] * [llength $corners] != 1} {
    error "HANDOFF_SDC replaces one file, so name one mode and one corner"
}
set folder $env(COMPARE_DIR)
file mkdir $folder
set tolerance 1.0
set failures 0
set compared 0
set total 0

foreach mode $modes {
    foreach corner $corners {
        if {[info exists env(HANDOFF_SDC)]} {
            set handoff $env(HANDOFF_SDC)
        } else {
            set handoff $env(HANDOFF_DIR)/${design}_${mode}_$corner.sdc
        }
        puts "Port slack: $mode at $corner, $env(CONSTRAINTS_DIR)/$mode.sdc against $handoff"

        # Time both constraint files side by side, each within 30 minutes
        set sessions {}
        foreach {kind sdc} [list signoff $env(CONSTRAINTS_DIR)/$mode.sdc handoff $handoff] {
            set stem $folder/${mode}_${corner}_$kind
            file delete $stem.tsv
            set env(PORT_SLACK_TABLE) $stem.tsv
            set env(PORT_SLACK_CORNER) $corner
            set env(PORT_SLACK_SDC) $sdc
            lappend sessions $kind [open "|timeout 1800 openroad -no_init -no_splash -exit -threads 1 [info script] >& $stem.log" w]
        }
        unset env(PORT_SLACK_TABLE)

        # Read each table, and fail on a session that stopped or warned about its constraints
        set slacks {}
        set broken 0
        foreach {kind channel} $sessions {
            set stem $folder/${mode}_${corner}_$kind
            if {[catch {close $channel}] || ![file exists $stem.tsv]} {
                puts "Port slack: the $kind session stopped, see $stem.log"
                set broken 1
                continue
            }
            set file [open $stem.log]
            set log [read $file]
            close $file
            set reading ""
            if {![regexp {Port slack: reading[^\n]*\n(.*)Port slack: constraints read} $log -> reading]} {
                puts "Port slack: the $kind session did not read its constraints, see $stem.log"
                set broken 1
            }
            foreach line [split $reading \n] {
                if {[regexp {^\[(WARNING|ERROR)|^(Warning|Error):} $line]} {
                    puts "Port slack: the $kind constraints were not read cleanly: $line"
                    set broken 1
                }
            }
            set file [open $stem.tsv]
            foreach line [split [string trim [read $file]] \n] {
                set fields [split $line \t]
                lassign $fields port direction max min
                if {[llength $fields] != 4 || ![string is double -strict $max] && $max ne "-" || ![string is double -strict $min] && $min ne "-"} {
                    puts "Port slack: cannot read '$line' in $stem.tsv"
                    set broken 1
                    continue
                }
                dict set slacks $port $kind [list $max $min]
            }
            close $file
        }
        if {$broken} {
            incr failures
            continue
        }

        # Compare every port, max and min
        set largest -1.0
        set worst_port -
        set timed 0
        set missed {}
        dict for {port kinds} $slacks {
            if {![dict exists $kinds signoff] || ![dict exists $kinds handoff]} {
                lappend missed "$port is missing from one table"
                continue
            }
            foreach side {max min} signed [dict get $kinds signoff] handed [dict get $kinds handoff] {
                incr compared
                if {($signed eq "-") != ($handed eq "-")} {
                    lappend missed [format "%s %s: %s ps at sign-off, %s ps handed off" $port $side $signed $handed]
                    continue
                }
                if {$signed eq "-"} {
                    continue
                }
                incr timed
                incr total
                set difference [expr {abs($handed - $signed)}]
                if {$difference > $largest} {
                    set largest $difference
                    set worst_port "$port $side"
                }
                if {$difference > $tolerance} {
                    lappend missed [format "%s %s: %.3f ps at sign-off, %.3f ps handed off" $port $side $signed $handed]
                }
            }
        }
        puts [format "Port slack: %s at %s, %d ports, %d slacks timed, largest difference %.3f ps (%s)" \
            $mode $corner [dict size $slacks] $timed $largest $worst_port]
        if {!$timed} {
            lappend missed "no port path was timed"
        }
        foreach line $missed {
            puts "Port slack:   $line"
        }
        if {[llength $missed]} {
            incr failures
        }
    }
}

# Summary
set pairs [expr {[llength $modes] * [llength $corners]}]
if {$failures} {
    puts "PORT SLACK FAIL: $failures of $pairs mode and corner pairs differ by more than $tolerance ps or could not be timed"
    exit 1
}
puts "PORT SLACK PASS: $total port slacks in $pairs mode and corner pairs agree within $tolerance ps, [expr {$compared - $total}] untimed under both"
