lassign $argv patch_file out_dir

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# SPARE CELL TYPES
# Only the logic types that the spare clusters carry may be used. The patch flops map to the
# plain sg13g2_dfrbp_1, which has the pins of the spare sg13g2_sdfrbp_1 without the scan pins,
# and the spare assignment puts each on a spare scan flop.
set spare_logic {
    sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1
    sg13g2_nor4_1 sg13g2_a21oi_1 sg13g2_inv_1 sg13g2_buf_4
}
set_dont_use {sg13g2_*}
unset_dont_use [concat $spare_logic sg13g2_dfrbp_1]

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none
set_thread_count 4

# PATCH
read_rtl -top bdet_patch $patch_file
synthesize -goal area
write_netlist -flat $out_dir/patch_mapped.v
report_cell_usage > $out_dir/patch_cells.rpt
