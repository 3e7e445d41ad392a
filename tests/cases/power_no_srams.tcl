# A layout that lost its SRAMs, so the power by group has an empty SRAM row.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "power_no_srams: $removed SRAMs removed"
