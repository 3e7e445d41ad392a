# PATHS
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc_file constraints/bdet.sdc
set sram_kinds {256x32 256x48 256x64 64x64}

# LIBRARIES
# The platform's LEFs are the ones sign-off reads, so they win where they exist.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach kind $sram_kinds {
    set lef $platform_dir/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
    if {![file exists $lef]} {
        set lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
    }
    lappend cell_lefs $lef
}
# Liberty follows the same rule. The kit's standard-cell Liberty is a later revision whose
# pin capacitances differ, and with it the routed stages read setup about 0.1 ns worse than
# sign-off on the same parasitics (run rc-01).
proc platform_or_kit {platform_file kit_file} {
    expr {[file exists $platform_file] ? $platform_file : $kit_file}
}
set slow_libs {}
set fast_libs {}
foreach {corner list_name} {slow_1p08V_125C slow_libs fast_1p32V_m40C fast_libs} {
    lappend $list_name [platform_or_kit $platform_dir/lib/sg13g2_stdcell_$corner.lib \
        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
}
foreach kind $sram_kinds {
    foreach {corner list_name} {slow_1p08V_125C slow_libs fast_1p32V_m55C fast_libs} {
        set name RM_IHPSG13_1P_${kind}_c2_bm_bist_$corner.lib
        lappend $list_name [platform_or_kit $platform_dir/lib/$name $kit_dir/sg13g2_sram/lib/$name]
    }
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# FLOORPLAN
# The outline is fixed at RTL freeze (specification, section RTL freeze). The scan netlist
# may fill it to at most 48% plus the tolerance that the same section derives.
set core_width 2098.08                      ;# 4,371 sites
set core_height 1398.60                     ;# 370 rows
set core_llx 10.08
set core_lly 11.34
set target_utilization 0.48
set utilization_tolerance 0.005
set aspect_ratio 1.5                        ;# width over height
set site CoreSite
set row_height 3.78
set site_width 0.48
set macro_halo 12.0
set quad_channel 120.0                      ;# between the two SRAMs of each quad row
set channelizer_share 0.30                  ;# west share of the core width before the quad
set combiner_density 0.40                   ;# room for the window buses over the lanes
# The combiner band between the quad rows is 91 rows tall, as in release 1.3, so that the
# quad SRAMs keep the places that the chip's abstract shows (specification, section RTL
# freeze). The floorplan fails if the combiner's cells would need more rows than this at
# the combiner density.
set combiner_band_rows 91
set combiner_pattern u_combiner*
set bist_region {400.0 560.0 627.0 870.0}
set bist_pattern u_bist.*

# Role, SRAM, instance pattern, orientation. Roles with several SRAMs take them in name order.
set sram_roles {
    channelizer_history RM_IHPSG13_1P_256x32_c2_bm_bist *u_polyphase*  MX
    correlator_history  RM_IHPSG13_1P_256x64_c2_bm_bist *u_correlator* R0
    correlator_state    RM_IHPSG13_1P_64x64_c2_bm_bist  *u_correlator* R0
    magnitude           RM_IHPSG13_1P_256x48_c2_bm_bist *u_combiner*   {R0 R0 MX MX}
    cfar_rows           RM_IHPSG13_1P_256x64_c2_bm_bist *u_cfar*       MX
}

# Lower-left corner of each SRAM in microns, as release 1.3 placed them and as the chip's
# abstract shows them. The placement check holds every SRAM to its corner.
set sram_places {
    u_polyphase.u_history.g_256x32.u_macro                  {10.08 11.34}
    u_cfar.u_rows.g_256x64.u_macro                          {1323.68 11.34}
    u_combiner.u_store.g_macro[0].u_sram.g_256x48.u_macro   {639.36 884.52}
    u_combiner.u_store.g_macro[1].u_sram.g_256x48.u_macro   {1355.84 884.52}
    u_combiner.u_store.g_macro[2].u_sram.g_256x48.u_macro   {639.36 421.76}
    u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro   {1355.84 421.76}
    u_correlator.u_history.g_256x64.u_macro                 {515.20 1291.16}
    u_correlator.u_state.g_64x64.u_macro                    {1323.68 1345.58}
}

# Pins by edge
set west_pins {s_axis_*}
set east_pins {m_axis_* s_axil_*}
set south_pins {clk axil_clk rst_n axil_rst_n scan_* test_mode bist_*}
set pin_hor_layer Metal3
set pin_ver_layer Metal2

# ROUTING
set min_routing_layer Metal1
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
# Core Metal5 straps lie in the middle of a row (offsets are strap centres). A stack's
# landing reaches 0.31 um from its rail's centre, so the gap is 3.16 um and a strap of
# up to 2.68 um keeps the 0.24 um spacing on both sides.
set core_strap_width 1.0
set core_strap_pitch 75.6
set core_strap_offset 20.79                 ;# 5.5 rows, between a VDD and a VSS rail
set sram_strap_width 1.8
# Every Metal5 strap over an SRAM takes tracks from the only layer that crosses it, so
# each supply zone gets one VDD strap and no more. VSS lies at the offset and VDD half a
# pitch above it: VDD at 24, 62 and 100 um from the SRAM's lower edge meets the periphery
# VDD! (below 38.8 um, R0) and VDDARRAY! (above 45.5 um) in both R0 and MX, and in the
# 64.4 um tall 64x64.
set sram_strap_pitch 38.0
set sram_strap_offset 5.0

# SCAN
set scan_chains 8
set scan_axil_chain 7
set scan_pairs {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# PLACEMENT
set sram_diode_cell sg13g2_antennanp
set sram_diode_distance 200.0               ;# um from an SRAM input to its driver, beyond which the input gets a diode
set place_density 0.55
set hold_margin 0.1
set eco_hold_margin 0.03                    ;# the tree and routing stages already padded to 0.1 ns
set eco_func_setup_margin 1.0              ;# ns, above the worst functional slack before the fill
set fill_critical_slack 1.0                ;# ns, functional paths whose nets the fill treats as clock nets
set threads 4
set synchronizer_first_stage {*_sync.stages?0?*}
set reset_flop_pattern {u_reset_sync.stages*1*}  ;# drives the test-mode multiplexer at the root of the reset tree
set reset_tree_fanout 8                     ;# the kit's fanout limit
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# by level, from the loads up

# SPARE CELLS
# A cluster every 150 x 155 um over the standard-cell rows (specification, section Spare
# cells). Spares and ties are dont_touch, the flops all but while the tree builder runs,
# since it stops on a dont_touch sink. The flops join the clock tree, the reset tree and
# the chains.
set spare_columns 14
set spare_rows 9
set spare_mix {
    sg13g2_sdfrbp_1      2
    sg13g2_mux2_1        2
    sg13g2_xor2_1        1
    sg13g2_nand2_1       2
    sg13g2_nor2_1        2
    sg13g2_nand3_1       1
    sg13g2_nor4_1        1
    sg13g2_a21oi_1       1
    sg13g2_inv_1         2
    sg13g2_buf_4         1
    sg13g2_dlygate4sd3_1 2
    sg13g2_antennanp     2
    sg13g2_tiehi         1
}
set spare_tie_cell sg13g2_tielo
set spare_diode_cell sg13g2_antennanp         ;# left open, for a long ECO wire
set spare_tie_fanout 8                      ;# the kit's fanout limit
set spare_cluster_rows 3
set spare_cluster_box {16.0 6.0}            ;# um, half width and half height kept clear
set spare_sram_clearance 6.0                ;# um beyond an SRAM's halo
set spare_search_step 10.0                  ;# um, for a site that misses the rows
set spare_search_reach 80.0
set spare_axil_clusters 5                   ;# a 10-bit field on axil_clk
set spare_band_rows 3                       ;# cluster rows of the combiner band, clear of its pin edges
set spare_references {
    clk      u_report_fifo.count*0*_DFF_PP0_
    axil_clk u_registers.s_axil_rvalid*
}

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_2
set clock_leaf_sinks 8                      ;# the fanout limit binds before the slew
set clock_leaf_diameter 100.0               ;# um, keeps a leaf's wire within its slew budget
set sram_clock_buffer sg13g2_buf_16
set sram_repeater_distance 400.0            ;# um
set axil_delay_buffer sg13g2_buf_4
set gate_delay_buffer sg13g2_buf_2
set gate_branch_aim 0.05                    ;# ns, a gated branch against the free registers of clk
set gate_delay_rounds 3

# Clock advance of each SRAM's clock pins under the clk registers' mean, ns at slow and fast.
# The tree stage asks for the margin on top, because its estimates read the advance up to
# 0.11 ns above the extracted layout.
set sram_advance_margin 0.10
set sram_clock_advance {
    RM_IHPSG13_1P_256x32_c2_bm_bist {0.64 0.26}
    RM_IHPSG13_1P_256x48_c2_bm_bist {0.81 0.32}
    RM_IHPSG13_1P_256x64_c2_bm_bist {0.78 0.31}
    RM_IHPSG13_1P_64x64_c2_bm_bist  {0.78 0.31}
}
