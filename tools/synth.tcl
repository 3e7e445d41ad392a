lassign $argv lanes out_dir
set sources [lrange $argv 2 end]

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_kinds {256x32 256x48 256x64 64x64}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach kind $sram_kinds {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach kind $sram_kinds {
    read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
}

# The clock gates stay where the RTL instantiates them and are never inferred.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}

# REGISTERS
# Registers keep their names and polarity so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# DESIGN
# Hierarchy is kept only for names: logic is still optimised across the borders, and the
# flat netlist prefixes every cell with its module path, so that layout can find a unit's
# gates by pattern (the combiner region takes u_combiner*).
set_keep_hierarchy -all -across
read_rtl -top bdet -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/bdet.sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/bdet.v
report_cell_usage > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
