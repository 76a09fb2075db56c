# Via resistances for extraction

# Give the cut layers the platform's via resistances, in ohms. The
# technology LEF has none, and a via is a fifth of a short hop's resistance.
set file [open $env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $file
