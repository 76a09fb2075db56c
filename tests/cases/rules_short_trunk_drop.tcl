# Routed layout with one short clock trunk wire below M6
# env(INPUT_DB) routed database
# env(OUTPUT_DB) database with the fault

read_db $env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Add a 0.2 um M5 piece to the core_clk root net, in mid-block and clear of its pins, shorter
# than a row is high
set root [[$block findBTerm core_clk] getNet]
set x [expr {round(73.008 * $dbu)}]
set y [expr {round(108.0 * $dbu)}]
foreach iterm [$root getITerms] {
    set box [$iterm getBBox]
    if {abs([$box xMin] - $x) < 2 * $dbu && abs([$box yMin] - $y) < 2 * $dbu} {
        puts "Case: a pin of core_clk lies within 2 um of the planted wire"
        exit 1
    }
}
set encoder [odb::dbWireEncoder]
$encoder append [$root getWire]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + round(0.2 * $dbu)}]
$encoder end
puts [format "Case: core_clk on M5 from %.3f %.3f, 0.200 um long" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

write_db $env(OUTPUT_DB)
