# Parasitics of the final layout

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)

source [file join [file dirname [info script]] .. flow via_resistance.tcl]

# Extract with the platform's rules, one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
