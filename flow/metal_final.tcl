# Metal-only change: final database from the spliced DEF

set_thread_count $env(NUM_CORES)

# Read the spliced DEF
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $env(INPUT_DEF)
set block [ord::get_db_block]

# Mark the spare gates that are still free and every tie as the spare script did, so that a
# later change finds them as release 1.4 left them
set kept 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {([$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*_tie [$net getName]])
            || ([$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie [$net getName]]))} {
            set free 0
        }
    }
    if {$free} {
        $inst setDoNotTouch 1
        incr kept
    }
}
set ties 0
foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        $net setDoNotTouch 1
        incr ties
    }
}
puts "Metal final: $kept free spare gates and $ties ties kept under dont_touch"

check_placement
write_db $env(OUTPUT_DB)
write_def [file rootname $env(OUTPUT_DB)].def

source [file join [file dirname [info script]] rule_count.tcl]
