signoff-04: sign-off of route-04
================================

``signoff run signoff/bdet.toml -j 12 --record`` on the layout of route-04 (the frozen
outline, Metal5 straps over the rows, designed clock trees, the RTL check without a
retimed entry, committed views held to the rebuilt ones) ended with SIGNOFF PASS: 30
checks passed, and frozen, levels, faults and record were not applicable (the record
check was replaced by this run's figures in ``runs/signoff.csv``). The kit's extra DRC
rules and density rules ran apart, in runs decks-02.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record

=================================== ========================= =========================
Figure                              signoff-02 (route-01)     signoff-04 (route-04)
=================================== ========================= =========================
Setup slack, func, slow             +0.665 ns                 +0.881 ns
Setup slack, shift, slow            +0.724 ns                 +1.262 ns
Hold slack (fast)                   +0.087 ns                 +0.107 ns
clk mean arrival, slow              2.131 ns                  1.699 ns
axil_clk mean arrival, slow         0.598 ns                  1.739 ns
Clock skew, port skew               0.415 ns, 0.153 ns        0.175 ns, 0.069 ns
Clock-pin slew, typical             73 ps                     98 ps
Power, test=workload (clock)        94.7 mW (30.1 mW)         76.7 mW (12.5 mW)
Leakage                             0.014 mW                  0.012 mW
Static IR drop, worst rail          0.30%                     0.10% (1.25 mV)
Placed cells, utilization           51,312, 52.5%             49,736, 50.8%
Die area (goal at most 3,010,613)   3,010,612 um2             3,010,612 um2
Coverage, mutants                   94.2%/95.6%, 28/30 20/20  same, 28/30 20/20
=================================== ========================= =========================

Worst paths
-----------

The worst path of each path group in each mode and corner, from sign-off's timing reports
(``python3 flow/worst_paths.py build/signoff/bdet/timing``):

===== ====== ===== ============ ====================================== =============================================================== ========================== ==========
mode  corner check group        start                                  end                                                             unit                       slack (ns)
===== ====== ===== ============ ====================================== =============================================================== ========================== ==========
func  fast   setup clk          m_axis_tready (input)                  u_report_fifo.output_fields[18]$_DFFE_PP0P_                     u_report_fifo              +2.589
func  fast   setup path delay   u_control.q2$_DFF_PP0_                 u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro/A_BIST_EN u_combiner.u_store         +3.439
func  fast   setup asynchronous u_reset_sync.stages[1]$_DFF_PN0_       u_combiner.g_window[4].g_body.body[78]$_DFF_PP0_                u_combiner.g_window        +4.762
func  fast   setup axil_clk     s_axil_araddr[6] (input)               u_registers.s_axil_rdata[20]$_DFFE_PP0P_                        u_registers                +5.674
func  fast   hold  clk          u_transform.position_0b[5]$_DFFE_PP1P_ u_transform.u_butterfly_0b.delay_re[15][8]$_DFF_PP0_            u_transform.u_butterfly_0b +0.107
func  fast   hold  axil_clk     scan_in[7] (input)                     u_axil_reset_sync.stages[1]$_DFF_PN0_                           u_axil_reset_sync          +0.122
func  fast   hold  asynchronous u_reset_sync.stages[1]$_DFF_PN0_       u_cfar.column_sum[2][4]$_DFFE_PP0P_                             u_cfar                     +0.318
func  slow   setup clk          m_axis_tready (input)                  u_report_fifo.output_fields[18]$_DFFE_PP0P_                     u_report_fifo              +0.880
func  slow   setup asynchronous u_reset_sync.stages[1]$_DFF_PN0_       u_combiner.g_window[4].g_body.body[78]$_DFF_PP0_                u_combiner.g_window        +1.215
func  slow   setup path delay   u_control.q2$_DFF_PP0_                 u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro/A_BIST_EN u_combiner.u_store         +1.261
func  slow   setup axil_clk     s_axil_araddr[6] (input)               u_registers.s_axil_rdata[20]$_DFFE_PP0P_                        u_registers                +3.587
func  slow   hold  clk          u_cfar.window[11][1]$_DFF_PP0_         u_bist.bist_dout[24]$_DFF_PP0_                                  u_bist                     +0.341
func  slow   hold  axil_clk     scan_in[7] (input)                     u_axil_reset_sync.stages[1]$_DFF_PN0_                           u_axil_reset_sync          +0.384
func  slow   hold  asynchronous u_reset_sync.stages[1]$_DFF_PN0_       u_cfar.column_sum[2][4]$_DFFE_PP0P_                             u_cfar                     +0.974
func  typ    setup clk          m_axis_tready (input)                  u_report_fifo.output_fields[18]$_DFFE_PP0P_                     u_report_fifo              +1.971
func  typ    setup path delay   u_control.q2$_DFF_PP0_                 u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro/A_BIST_EN u_combiner.u_store         +2.639
func  typ    setup asynchronous u_reset_sync.stages[1]$_DFF_PN0_       u_combiner.g_window[4].g_body.body[78]$_DFF_PP0_                u_combiner.g_window        +3.480
func  typ    setup axil_clk     s_axil_araddr[6] (input)               u_registers.s_axil_rdata[20]$_DFFE_PP0P_                        u_registers                +4.922
func  typ    hold  clk          u_transform.position_0b[5]$_DFFE_PP1P_ u_transform.u_butterfly_0b.delay_re[15][8]$_DFF_PP0_            u_transform.u_butterfly_0b +0.201
func  typ    hold  axil_clk     scan_in[7] (input)                     u_axil_reset_sync.stages[1]$_DFF_PN0_                           u_axil_reset_sync          +0.212
func  typ    hold  asynchronous u_reset_sync.stages[1]$_DFF_PN0_       u_cfar.column_sum[2][4]$_DFFE_PP0P_                             u_cfar                     +0.550
shift fast   setup path delay   u_control.q2$_DFF_PP0_                 u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro/A_BIST_EN u_combiner.u_store         +3.439
shift fast   setup axil_clk     s_axil_araddr[6] (input)               u_registers.s_axil_rdata[20]$_DFFE_PP0P_                        u_registers                +11.129
shift fast   setup clk          m_axis_tready (input)                  u_report_fifo.output_fields[18]$_DFFE_PP0P_                     u_report_fifo              +15.316
shift fast   hold  clk          u_transform.position_0b[5]$_DFFE_PP1P_ u_transform.u_butterfly_0b.delay_re[15][8]$_DFF_PP0_            u_transform.u_butterfly_0b +0.107
shift fast   hold  axil_clk     scan_in[7] (input)                     u_axil_reset_sync.stages[1]$_DFF_PN0_                           u_axil_reset_sync          +0.122
shift slow   setup path delay   u_control.q2$_DFF_PP0_                 u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro/A_BIST_EN u_combiner.u_store         +1.262
shift slow   setup axil_clk     s_axil_araddr[6] (input)               u_registers.s_axil_rdata[20]$_DFFE_PP0P_                        u_registers                +9.041
shift slow   setup clk          m_axis_tready (input)                  u_report_fifo.output_fields[18]$_DFFE_PP0P_                     u_report_fifo              +13.608
shift slow   hold  clk          u_cfar.window[11][1]$_DFF_PP0_         u_bist.bist_dout[24]$_DFF_PP0_                                  u_bist                     +0.341
shift slow   hold  axil_clk     scan_in[7] (input)                     u_axil_reset_sync.stages[1]$_DFF_PN0_                           u_axil_reset_sync          +0.384
shift typ    setup path delay   u_control.q2$_DFF_PP0_                 u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro/A_BIST_EN u_combiner.u_store         +2.639
shift typ    setup axil_clk     s_axil_araddr[6] (input)               u_registers.s_axil_rdata[20]$_DFFE_PP0P_                        u_registers                +10.376
shift typ    setup clk          m_axis_tready (input)                  u_report_fifo.output_fields[18]$_DFFE_PP0P_                     u_report_fifo              +14.698
shift typ    hold  clk          u_transform.position_0b[5]$_DFFE_PP1P_ u_transform.u_butterfly_0b.delay_re[15][8]$_DFF_PP0_            u_transform.u_butterfly_0b +0.201
shift typ    hold  axil_clk     scan_in[7] (input)                     u_axil_reset_sync.stages[1]$_DFF_PN0_                           u_axil_reset_sync          +0.212
===== ====== ===== ============ ====================================== =============================================================== ========================== ==========

In the functional mode at slow the clock is limited by the report port's ready input:
``m_axis_tready`` arrives 3.3 ns after the clock and fans out through the report FIFO's
advance logic to the load enables of the 64-bit output register (+0.88 ns). Reset
recovery into the combiner's window registers (+1.22 ns) and the BIST enable of the
partial-magnitude SRAMs (+1.26 ns, a set_max_delay of 5 ns) follow. The register-to-
register paths of the channelizer and the SRAM reads have more slack than these groups'
worst, and the report lists only five paths a group, so their figure is not in it.
Hold is tightest inside the transform's delay lines (+0.107 ns at fast).

To gain margin we would try next a registered ready on the report port (a two-entry skid
buffer ahead of ``m_axis_*``), which takes the 3.3 ns budget off the FIFO's advance logic,
and a reset tree built as a buffered tree from the synchronizer, instead of the repair
buffers that placement strings along the reset net.
