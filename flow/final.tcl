# Final layout

set_thread_count $env(NUM_CORES)
read_db $env(INPUT_DB)

# Fill every gap in the rows, with the filler of each threshold flavour, and join their supply pins
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

set def [file rootname $env(OUTPUT_DB)].def
write_db $env(OUTPUT_DB)
write_def $def

source [file join [file dirname [info script]] rule_count.tcl]
