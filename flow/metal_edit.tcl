# Metal-only change: connect spare gates on the routed database

set_thread_count $env(NUM_CORES)
set reports $env(REPORTS_DIR)
file mkdir $reports

proc fail {text} {
    puts "Metal ECO: $text"
    exit 1
}

# Read the slow corner and the routed database of the base release
foreach lib [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $env(INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set dbu [$block getDbUnitsPerMicron]

# Note every cell with its master, place and orientation
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "Metal ECO: [array size start] cells in the base database"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INVx} [[$inst getMaster] getName]
}

# Find the changed registers: the cell number and the lane pointer of ingress
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ingress\.(cell_number|lane_pointer)(\\\[\d+\\\])?\$} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
    }
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
if {[llength $registers] != $env(METAL_REGISTERS)} {
    fail "found [llength $registers] cell number and lane pointer registers, not $env(METAL_REGISTERS)"
}
foreach register $registers {
    puts "Metal ECO: changed register [$register getName] ([[$register getMaster] getName])"
}

# Collect the nets that a register's data pin reads through a few levels of logic
proc cone_of {net depth} {
    set found [dict create]
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current level]
        if {[dict exists $found [$current getName]]} {
            continue
        }
        dict set found [$current getName] $current
        set driver [driver_of $current]
        if {$driver eq "" || $level >= $depth} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet] [expr {$level + 1}]
            }
        }
    }
    return $found
}

# Find the geometry registers' load enable: the one net that every geometry register's next
# state reads within three levels, taken back through inverters and buffers to its root
set geometry {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ingress\.(cell_samples|cell_first|cell_step|cell_frames|cell_adapt|last_beat)(\\\[\d+\\\])?\$} [$inst getName]]
        && [[$inst getMaster] isSequential]} {
        lappend geometry $inst
    }
}
if {[llength $geometry] < 40} {
    fail "found only [llength $geometry] geometry registers"
}
set common ""
foreach inst $geometry {
    set cone [cone_of [[$inst findITerm D] getNet] 3]
    if {$common eq ""} {
        set common $cone
    } else {
        foreach name [dict keys $common] {
            if {![dict exists $cone $name]} {
                dict unset common $name
            }
        }
    }
}
set roots {}
foreach name [dict keys $common] {
    set driver [driver_of [dict get $common $name]]
    set inner 0
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [dict exists $common [[$iterm getNet] getName]]} {
                set inner 1
            }
        }
    }
    if {!$inner} {
        lappend roots $name
    }
}
puts "Metal ECO: [llength $geometry] geometry registers read [dict size $common] common nets: [join [lsort [dict keys $common]] {, }]"
if {[llength $roots] != 1} {
    fail "the geometry registers share [llength $roots] root nets ([join $roots {, }]), not one"
}
set enable [$block findNet [lindex $roots 0]]

# Write the enable and its inverted and buffered copies among the common nets
set found [open $reports/metal_enable.txt w]
puts $found "# Load enable of the geometry registers and its copies that every register reads"
puts $found "enable [$enable getName]"
foreach name [lsort [dict keys $common]] {
    set driver [driver_of [dict get $common $name]]
    if {$name ne [$enable getName] && $driver ne "" && [is_buffer [$driver getInst]]} {
        puts $found "[expr {[is_inverter [$driver getInst]] ? "inverse" : "copy"}] $name"
    }
}
close $found

# A fault case names another net here, which the checks below must refuse
if {[info exists env(METAL_ENABLE)] && $env(METAL_ENABLE) ne ""} {
    set enable [$block findNet $env(METAL_ENABLE)]
    if {$enable eq "NULL"} {
        fail "net $env(METAL_ENABLE) is not in the database"
    }
    puts "Metal ECO: fault case, [$enable getName] taken as the load enable"
}
set enable_driver [driver_of $enable]
set enable_pin [get_pins [$enable_driver getName]]
puts "Metal ECO: load enable [$enable getName], driven by [$enable_driver getName] ([[[$enable_driver getInst] getMaster] getName])"

# Check the enable's sense: asserted, it must cut each geometry register's hold loop, and
# released, leave it. The case analysis blocks the arcs that a constant input decides.
proc hold_loop {inst} {
    set name [$inst getName]
    set paths [find_timing_paths -from [get_cells $name] -to [get_pins $name/D] -path_delay max -unconstrained]
    expr {[llength $paths] > 0}
}
foreach inst [lrange $geometry 0 3] {
    set_case_analysis 1 $enable_pin
    set asserted [hold_loop $inst]
    unset_case_analysis $enable_pin
    set_case_analysis 0 $enable_pin
    set released [hold_loop $inst]
    unset_case_analysis $enable_pin
    if {$asserted || !$released} {
        fail "[$enable getName] does not act as the load enable of [$inst getName] (hold loop asserted $asserted, released $released)"
    }
}
puts "Metal ECO: [$enable getName] asserted cuts the hold loop of the geometry registers"

# Read the free spare gates of the needed kinds from the spare table
set kinds {inv nor2}
set table [open $env(SPARE_TABLE)]
set spares {}
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line tile kind name x y
    if {$kind ni $kinds} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "spare $name of the spare table is not in the database"
    }
    lappend spares [list $kind $inst $x $y]
}
close $table
puts "Metal ECO: [llength $spares] spare gates of kinds [join $kinds {, }] in $env(SPARE_TABLE)"

# Tell whether a spare is free: every input on its group's tie, no output connected
proc tie_of {inst} {
    set tie ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return ""
        }
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tie [$net getName]] || ($tie ne "" && $net ne $tie)} {
                return ""
            }
            set tie $net
        }
    }
    return $tie
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Take the nearest free spare of a kind to a register, within the reach of the plan
set reach $env(METAL_REACH_UM)
array set taken {}
proc nearest {kind register} {
    lassign [centre_of $register] rx ry
    set best ""
    foreach spare $::spares {
        lassign $spare spare_kind inst
        if {$spare_kind ne $kind || [info exists ::taken([$inst getName])] || [tie_of $inst] eq ""} {
            continue
        }
        lassign [centre_of $inst] sx sy
        set distance [expr {hypot($sx - $rx, $sy - $ry)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq "" || [lindex $best 1] > $::reach} {
        fail "no free $kind spare within $::reach um of [$register getName]"
    }
    set ::taken([[lindex $best 0] getName]) 1
    return $best
}

# Connect a spare's pin to a net, off its tie
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    return $old
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Clear each register's next state with the load enable: D = NOR2(INV(D old), enable).
# The spares, their ties and the nets they join lose dont_touch for the edit.
array set changed {}
set used {}
set report [open $reports/metal_changes.txt w]
puts $report "# Changes of the metal-only stage: register, spare, kind, distance (um), pin, old net, new net"
foreach register $registers {
    set name [$register getName]
    regsub -all {[^A-Za-z0-9]+} [regsub {\$.*$} [regsub {^u_ingress\.} $name {}] {}] _ stem
    set stem [string trimright $stem _]
    lassign [nearest inv $register] inverter inverter_distance
    lassign [nearest nor2 $register] gate gate_distance
    foreach spare [list $inverter $gate] {
        set tie [tie_of $spare]
        $spare setDoNotTouch 0
        $tie setDoNotTouch 0
        set changed([$tie getName]) $tie
        lappend used $spare
    }

    set data [$register findITerm D]
    set old_next [$data getNet]
    set inverse [odb::dbNet_create $block restart_${stem}_inverse]
    set next [odb::dbNet_create $block restart_${stem}_next]
    foreach net [list $old_next $inverse $next $enable] {
        set changed([$net getName]) $net
    }

    lassign [pin_of $inverter input] inverter_in
    lassign [pin_of $inverter output] inverter_out
    lassign [pin_of $gate input] gate_a gate_b
    lassign [pin_of $gate output] gate_out
    foreach {spare distance pin net} [list $inverter $inverter_distance $inverter_in $old_next \
            $inverter $inverter_distance $inverter_out $inverse \
            $gate $gate_distance $gate_a $inverse $gate $gate_distance $gate_b $enable \
            $gate $gate_distance $gate_out $next] {
        set old [move_pin $spare $pin $net]
        puts $report [format "%-40s %-22s %-5s %5.1f %-3s %-22s %s" $name [$spare getName] \
            [[$spare getMaster] getName] $distance $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    }
    $data disconnect
    $data connect $next
    puts $report [format "%-40s %-22s %-5s %5s %-3s %-22s %s" $name $name [[$register getMaster] getName] - D \
        [$old_next getName] [$next getName]]
    puts "Metal ECO: $name D = NOR2(INV([$old_next getName]), [$enable getName]) on [$inverter getName] and [$gate getName],\
        [format %.1f $inverter_distance] and [format %.1f $gate_distance] um away"
}
close $report

# Keep the ties as the spare script left them
foreach name [array names changed] {
    if {[string match spare_*_tie $name]} {
        $changed($name) setDoNotTouch 1
    }
}

# Check the new next state: the enable asserted must clear every changed register, and
# released must leave its data pin to the logic
foreach {value expected} {1 0 0 X} {
    set_case_analysis $value $enable_pin
    foreach register $registers {
        set got [sta::pin_sim_logic_value [get_pins [$register getName]/D]]
        if {$got ne $expected} {
            fail "with [$enable getName] at $value, [$register getName]/D reads $got, not $expected"
        }
    }
    unset_case_analysis $enable_pin
}
puts "Metal ECO: [$enable getName] at 1 clears all [llength $registers] registers, and at 0 leaves them to the logic"

# Check that no cell was added, removed, moved, turned or resized
set now 0
foreach inst [$block getInsts] {
    incr now
    set name [$inst getName]
    if {![info exists start($name)]} {
        fail "cell $name was added"
    }
    if {$start($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        fail "cell $name was moved or resized"
    }
}
if {$now != [array size start]} {
    fail "[expr {[array size start] - $now}] cells were removed"
}
puts "Metal ECO: $now cells, each with its master and place as in the base database"

# Check the layers of each changed net's wiring: only M1 to M5 may change
set top_layer [[[ord::get_db] getTech] findLayer $env(METAL_TOP_LAYER)]
set shape [odb::dbShape]
set nets [open $reports/metal_nets.txt w]
puts $nets "# Nets whose pins the metal-only stage changed, with the layers of their base wiring"
foreach name [lsort [array names changed]] {
    set net $changed($name)
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                fail "changed net $name has wiring on [$layer getName], above $env(METAL_TOP_LAYER)"
            }
            if {[$layer getName] ni $layers} {
                lappend layers [$layer getName]
            }
        }
        odb::dbWire_destroy $wire
    }
    puts $nets [format "%-28s %s" $name [expr {[llength $layers] ? [join [lsort $layers] ,] : "-"}]]
}
close $nets
puts "Metal ECO: [array size changed] changed nets, none with wiring above $env(METAL_TOP_LAYER); their wiring is taken off"

# Write the patched database and its DEF for the routing session
write_db $env(OUTPUT_DB)
write_def $env(OUTPUT_DEF)
puts "Metal ECO: wrote $env(OUTPUT_DB) and $env(OUTPUT_DEF)"
