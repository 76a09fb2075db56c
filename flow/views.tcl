# Hand-off views

set_thread_count $env(NUM_CORES)
set views $env(VIEWS_DIR)
set design $env(DESIGN_NAME)
set step $env(VIEWS_STEP)
file mkdir $views

# Put a title of the project's own over the header line that the writer leaves
proc retitle {file comment} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub {^(#|/\*)[^\n]*generated-by:[^\n]*\n} $text "" text
    set channel [open $file w]
    puts -nonewline $channel "$comment\n$text"
    close $channel
}

# Netlist and abstract, from the database alone
if {$step eq "physical"} {
    read_db $env(INPUT_DB)

    # Leave out masters without a signal pin: fill, taps and decaps
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    puts "Views: [llength $physical] physical-only masters left out of the netlist"
    write_verilog -remove_cells $physical $views/$design.v

    # Write the abstract with the block's own obstructions and supply pins
    set lef $views/$design.lef
    write_abstract_lef $lef

    # Lay one M7 band over the usable tracks of each group, half a wire and a space clear of the reserved track's centre line
    source $env(RULES_DIR)/rules.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set pitch [expr {round($rule_m7_pitch * $dbu)}]
    set origin [expr {round($rule_m7_origin * $dbu)}]
    set group_pitch [expr {$rule_m7_group * $pitch}]
    set clearance [expr {round($rule_m7_width * $dbu / 2) + [$m7 getSpacing]}]
    set first [expr {$origin + $rule_m7_reserved_index * $pitch}]
    set reserved [expr {$first + $group_pitch * int(floor(([$die xMin] - $first) / double($group_pitch)))}]
    set bands {}
    for {} {$reserved <= [$die xMax]} {incr reserved $group_pitch} {
        set left [expr {max($reserved + $clearance, [$die xMin])}]
        set right [expr {min($reserved + $group_pitch - $clearance, [$die xMax])}]
        if {$right > $left} {
            lappend bands [format "     RECT  %s %s %s %s ;" \
                [expr {($left - [$die xMin]) / double($dbu)}] 0 \
                [expr {($right - [$die xMin]) / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
        }
    }

    # Swap the merged M7 obstruction for the bands.
    # The bands are declared at minimum width, since at their drawn width the wide-metal spacing would close the reserved tracks.
    set file [open $lef]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set section ""
    set layer ""
    set kept {}
    foreach line $lines {
        regexp {^\s*(\S*)} $line -> word
        if {$word eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $word eq "LAYER"} {
            set layer [lindex $line 1]
        } elseif {$section eq "obs" && $word eq "END"} {
            lappend kept "    LAYER M7 DESIGNRULEWIDTH $rule_m7_width ;" {*}$bands
            set section ""
            set layer ""
        }
        if {$layer ne "M7"} {
            lappend kept $line
        }
    }
    set file [open $lef w]
    puts $file [join $kept \n]
    close $file
    puts "Views: [llength $bands] M7 bands in the abstract, [file size $lef] bytes"

    # Read the abstract back and check every reserved track open and every usable track covered
    read_lef $lef
    set covered {}
    foreach box [[[ord::get_db] findMaster $design] getObstructions] {
        if {[[$box getTechLayer] getName] ne "M7"} {
            continue
        }
        set low [expr {int(floor(([$box xMin] + [$die xMin] - $origin) / double($pitch))) + 1}]
        set high [expr {int(ceil(([$box xMax] + [$die xMin] - $origin) / double($pitch))) - 1}]
        for {set index $low} {$index <= $high} {incr index} {
            dict set covered $index 1
        }
    }
    set free 0
    set blocked 0
    set open 0
    set low [expr {int(ceil(([$die xMin] - $origin) / double($pitch)))}]
    set high [expr {int(floor(([$die xMax] - $origin) / double($pitch)))}]
    for {set index $low} {$index <= $high} {incr index} {
        set is_reserved [expr {($index % $rule_m7_group + $rule_m7_group) % $rule_m7_group == $rule_m7_reserved_index}]
        set is_covered [dict exists $covered $index]
        if {$is_reserved && !$is_covered} {
            incr free
        } elseif {$is_reserved} {
            incr blocked
        } elseif {!$is_covered} {
            incr open
        }
    }
    puts "Views: $free reserved M7 tracks free, $blocked reserved covered, $open usable uncovered"
    if {$blocked + $open > 0 || $free == 0} {
        file delete $lef
        exit 1
    }
    retitle $lef "# Abstract of $design, written by make views (flow/views.tcl)"
    exit
}

# Read one corner only, since with two loaded the fast model takes the slow clock-to-output.
# The macros have a typical view alone, read at both corners as the flow does.
set corner $env(VIEWS_CORNER)
set corner_libs [dict get {SS LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib [concat $env($corner_libs) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $env(INPUT_DB)
read_spef $env(VIEWS_SPEF)

# Read the constraints without the inputs' driving cell, which every arc of the model would otherwise carry
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# Take the layout tool's own timing settings for the model from the tool folder
if {$env(VIEWS_MODEL_HOOK) ne ""} {
    source $env(VIEWS_MODEL_HOOK)
}
report_worst_slack -max
report_worst_slack -min

set mode $env(VIEWS_MODE)
set model $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner $model
retitle $model "/* Timing model of $design in $mode mode at $corner, written by make views (flow/views.tcl) */"
