# Memory clock gate of the lane gates' size
# env(INPUT_DB) routed database with its memory clock gates
# env(OUTPUT_DB) database with the fault

read_db $env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Give the first memory gate the small cell, whose edge into a macro clock pin is too slow
set weak [$db findMaster ICGx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx8DC_ASAP7_75t_R"} {
        $inst swapMaster $weak
        puts "Clock case: [$inst getName] made ICGx1_ASAP7_75t_R"
        break
    }
}
write_db $env(OUTPUT_DB)
