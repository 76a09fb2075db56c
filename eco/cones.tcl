# Fan-in cones of the changed registers

set_thread_count $env(NUM_CORES)
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $env(ECO_NETLIST)
link_design $env(DESIGN_NAME)
set block [ord::get_db_block]

source [file join [file dirname [info script]] cone_ends.tcl]

# Find the registers whose next state the patch changes, by their names without escapes
set targets {}
foreach inst [$block getInsts] {
    if {[is_boundary $inst] && [regexp $env(ECO_TARGETS) [string map {\\ {}} [$inst getName]]]} {
        lappend targets $inst
    }
}
puts "Cones: [llength $targets] changed registers"
if {[llength $targets] == 0} {
    puts "Cones: no register matches $env(ECO_TARGETS)"
    exit 1
}

# Walk back from each data pin to the cone's ends
array set in_cone {}
array set boundary {}
set pending {}
set target_lines {}
foreach inst $targets {
    set data [$inst findITerm D]
    set net [$data getNet]
    lappend target_lines [list [$inst getName] D [$net getName]]
    lappend pending $net
}
array set seen {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen([$net getName])]} {
        continue
    }
    set seen([$net getName]) 1
    set bterms [$net getBTerms]
    set driver [driver_of $net]
    if {$driver eq ""} {
        if {[llength $bterms] == 1} {
            set boundary([$net getName]) [list port [[lindex $bterms 0] getName]]
            continue
        }
        puts "Cones: net [$net getName] has no driver"
        exit 1
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
        set boundary([$net getName]) [list pin [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    set in_cone([$inst getName]) $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            set input_net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pending $input_net
            }
        }
    }
}

# Write the cones as data for the ECO stage: cells, their connections, the
# nets at the cones' ends and the register pins that the cones drive
set out [open $env(ECO_CONES) w]
puts $out "# Fan-in cones of [llength $targets] registers, written by eco/cones.tcl from $env(ECO_NETLIST)"
puts $out "set cone_cells {"
set masters {}
foreach name [lsort [array names in_cone]] {
    set inst $in_cone($name)
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    puts $out "    [list [list $name [[$inst getMaster] getName] $pins]]"
    dict incr masters [[$inst getMaster] getName]
}
puts $out "}"
puts $out "set cone_ends {"
foreach name [lsort [array names boundary]] {
    puts $out "    [list [list $name {*}$boundary($name)]]"
}
puts $out "}"
puts $out "set cone_targets {"
foreach line $target_lines {
    puts $out "    [list $line]"
}
puts $out "}"
close $out

puts "Cones: [array size in_cone] cells, [array size boundary] nets at their ends"
foreach name [lsort [dict keys $masters]] {
    puts [format "Cones:   %4d %s" [dict get $masters $name] $name]
}
