signoff-06: sign-off of release 1.1 on route-04, with the internal paths of each unit
=====================================================================================

``signoff run signoff/bdet.toml -j 8 --record --out build/signoff/r11`` on commit 28c1b23
(the route-04 layout of signoff-04, the views of handoff-03 with the shift-mode models,
the integration trial in ``make handoff``) ended with SIGNOFF PASS in 20 min 45 s: 30
checks passed, and frozen, levels, faults and record were not applicable. The record wrote
the same 14 figures to ``runs/signoff.csv`` as signoff-04, so the file did not change.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 1192 s
           note: not a full proof: 233 of 27881 compare points rest on 20000 random cycles (u_cfar.level[10], u_cfar.level[11], u_cfar.level[12] and 230 more)
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  lvs          13 of 13 items passed, 1236 s
   figures: ... power_mw=76.66 period_ns=7.2727 setup_slack_ns=0.8805 hold_slack_ns=0.10665 ...
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record

Every figure equals signoff-04's: setup +0.881 ns (func) and +1.262 ns (shift) at slow,
hold +0.107 ns at fast, static drop 0.10%, 76.7 mW at typical with 12.5 mW in the clock,
49,736 placed cells and a die of 3,010,612 um\ :sup:`2`. ``rebuilt`` now holds seven
views, the abstract and the functional and shift-mode models at three corners.

The RTL check's proof leaves a different number of compare points to its random cycles
in each run, because the points that its solver settles within its budget vary. This run
left 233 of 27,881. signoff-04 left 114, release-01 233 and rtl-01 235, all of them
outputs of multipliers and wide sums. The equivalence check of the placed netlist proves
them.

After the run, ``make check-parasitics SIGNOFF_DIR=build/signoff/r11`` passed: every net's
total resistance and capacitance in the views' SPEF equals this run's at each corner, and
the views' mean clock arrivals lie within 0.6 to 5.5 ps of the run's.

Internal paths of each unit
---------------------------

The worst path of every path group is a port, reset or max-delay path, so the critical
paths inside the units had no figure. ``make unit-paths SIGNOFF_DIR=build/signoff/r11``
(``flow/unit_paths.sh`` and ``flow/unit_paths.tcl``) times the layout with this run's
constraints, Liberty files and parasitics, in functional mode, and lists each unit's worst
register-to-register setup path at slow and hold path at fast. A path belongs to the unit
of its end. It starts at a register's clock pin (an SRAM counts as a register), and
recovery and removal checks, paths under set_max_delay and paths to output ports are left
out. The script reproduces this run's worst setup and hold slack at both corners to 0.1 ps
before it reports. Depth is the number of combinational cells on the data path.

============================ ====== ========================================== ==================================================================== ====== =====
Unit                         End at Start (clock pin)                          End (data pin)                                                       Slack  Depth
============================ ====== ========================================== ==================================================================== ====== =====
input (u_input)              flop   ``u_control.sweep/CLK``                    ``u_input.s_axis_tready/D``                                          +3.782 9
polyphase (u_polyphase)      flop   ``u_polyphase.operand_coefficient[3]/CLK`` ``u_polyphase.product_i[25]/D``                                      +1.061 27
polyphase                    SRAM   ``u_control.sweep/CLK``                    ``u_polyphase.u_history.g_256x32.u_macro/A_MEN``                     +2.529 5
transform (u_transform)      flop   ``u_transform.u_twiddle_0.product[0]/CLK`` ``u_transform.u_twiddle_0.real_sum[30]/D``                           +1.213 31
correlator (u_correlator)    flop   ``u_correlator.item_half/CLK``             ``u_correlator.partial_im[17]/D``                                    +1.040 31
correlator                   SRAM   ``u_control.hold/CLK``                     ``u_correlator.u_state.g_64x64.u_macro/A_MEN``                       +1.328 8
combiner (u_combiner)        flop   ``u_combiner.stage_valid[1]/CLK``          ``u_combiner.g_lane[5].u_lane.pair_sum[2][11]/D``                    +1.103 23
combiner                     SRAM   ``u_bist.write_enable/CLK``                ``u_combiner.u_store.g_macro[0].u_sram.g_256x48.u_macro/A_BIST_WEN`` +1.224 7
CFAR (u_cfar)                flop   ``u_cfar.last_subband[5]/CLK``             ``u_cfar.product_low[21]/D``                                         +1.211 30
CFAR                         SRAM   ``u_cfar.stage[1]/CLK``                    ``u_cfar.u_rows.g_256x64.u_macro/A_ADDR[7]``                         +2.316 11
cluster (u_cluster)          flop   ``u_cluster.entry_age[7][5]/CLK``          ``u_cluster.half_key[1][23]/D``                                      +1.049 27
report FIFO (u_report_fifo)  flop   ``u_report_fifo.count[1]/CLK``             ``u_report_fifo.entry[3][15]/D``                                     +2.564 15
registers (u_registers)      flop   ``u_counters.lost_hit_count[3]/CLK``       ``u_registers.s_axil_rdata[3]/D``                                    +4.540 3
BIST (u_bist)                flop   ``u_bist.select[1]/CLK``                   ``u_bist.bist_dout[42]/D``                                           +1.122 6
counters (u_counters), extra flop   ``u_counters.lost_hit_count[2]/CLK``       ``u_counters.lost_hit_count[30]/D``                                  +1.337 23
control (u_control), extra   flop   ``u_control.sweep/CLK``                    ``u_control.running/D``                                              +4.030 8
============================ ====== ========================================== ==================================================================== ====== =====

The correlator's path from ``item_half`` to ``partial_im[17]`` would limit the clock once
the report port's ready input (+0.88 ns) and reset recovery (+1.22 ns) gain margin. It is
a path of logic depth, not wire: ``item_half`` selects one of the two products packed in
each history word and reaches the adder through five buffers and inverters (about
0.95 ns), and a carry chain of about 24 cells follows, with 0.023 ns of wire delay in all.
Alone it would allow a period of about 6.23 ns at slow. The cluster's key compare, the
polyphase multiplier and the combiner's pair sum follow within 0.07 ns, also by depth,
although the combiner's path has one ``sg13g2_nand2_1`` in lane 5 driving 108 fF (0.86 ns)
where the window bus crosses the band. The BIST read mux has only six cells but is set by
its wires across the die (0.10 to 0.19 pF). The CFAR scale multiply is at +1.211 ns and
the transform's twiddle sums at +1.213 ns. No SRAM input is any unit's worst.

============================ ================ ========================================================== =================================================================== ====== =====
Unit                         End at           Start (clock pin)                                          End (data pin)                                                      Slack  Depth
============================ ================ ========================================================== =================================================================== ====== =====
input (u_input)              flop, scan input ``u_transform.u_butterfly_0a.delay_im[14][1]/CLK``         ``u_input.sample_q[6]/SCD``                                         +0.168 0
input                        flop             ``u_input.phase[0]/CLK``                                   ``u_input.phase[0]/D``                                              +0.241 1
polyphase (u_polyphase)      flop, scan input ``u_transform.u_butterfly_0a.delay_re[5][0]/CLK``          ``u_polyphase.sum_i[8]/SCD``                                        +0.164 0
polyphase                    flop             ``u_polyphase.stage[1]/CLK``                               ``u_polyphase.stage[2]/D``                                          +0.246 1
polyphase                    SRAM             ``u_input.sample_i[1]/CLK``                                ``u_polyphase.u_history.g_256x32.u_macro/A_DIN[1]``                 +0.309 1
transform (u_transform)      flop, scan input ``u_transform.position_0b[5]/CLK``                         ``u_transform.u_butterfly_0b.delay_re[15][8]/SCD``                  +0.107 0
transform                    flop             ``u_transform.u_twiddle_1.step[1]/CLK``                    ``u_transform.u_twiddle_1.step[2]/D``                               +0.155 1
correlator (u_correlator)    flop, scan input ``u_correlator.previous_im[13]/CLK``                       ``u_correlator.stage[12]/SCD``                                      +0.139 0
correlator                   flop             ``u_correlator.product[17]/CLK``                           ``u_correlator.product_last[17]/D``                                 +0.183 0
correlator                   SRAM             ``u_correlator.product_re[5]/CLK``                         ``u_correlator.u_history.g_256x64.u_macro/A_DIN[37]``               +0.256 1
combiner (u_combiner)        flop, scan input ``u_combiner.g_lane[0].u_lane.pair_sum[1][10]/CLK``        ``u_combiner.g_lane[0].u_lane.pair_sum[1][9]/SCD``                  +0.107 0
combiner                     flop             ``u_combiner.g_window[4].head[0]/CLK``                     ``u_combiner.g_window[4].g_body.body[84]/D``                        +0.120 0
combiner                     SRAM             ``u_combiner.u_store.item_mag[8]/CLK``                     ``u_combiner.u_store.g_macro[0].u_sram.g_256x48.u_macro/A_DIN[32]`` +0.261 1
CFAR (u_cfar)                flop, scan input ``u_cfar.u_rows.read_data[43]/CLK``                        ``u_cfar.u_rows.read_data[41]/SCD``                                 +0.123 0
CFAR                         flop             ``u_cfar.window[16][2]/CLK``                               ``u_cfar.window[17][2]/D``                                          +0.160 0
CFAR                         SRAM             ``u_cfar.group_word[36]/CLK``                              ``u_cfar.u_rows.g_256x64.u_macro/A_DIN[36]``                        +0.299 1
cluster (u_cluster)          flop, scan input ``u_cluster.closed_track[2][3]/CLK``                       ``u_cluster.report_data[19]/SCD``                                   +0.128 0
cluster                      flop             ``u_cluster.entry_track[0][5]/CLK``                        ``u_cluster.closed_track[0][5]/D``                                  +0.212 2
report FIFO (u_report_fifo)  flop, scan input ``u_report_fifo.entry[2][15]/CLK``                         ``u_report_fifo.output_fields[8]/SCD``                              +0.112 0
report FIFO                  flop             ``u_cluster.report_valid/CLK``                             ``u_report_fifo.dropped_pulse/D``                                   +0.201 1
registers (u_registers)      flop, scan input ``u_registers.s_axil_rdata[28]/CLK``                       ``u_registers.s_axil_rdata[27]/SCD``                                +0.179 0
registers                    flop             ``u_counters.dropped_count[12]/CLK``                       ``u_registers.s_axil_rdata[12]/D``                                  +0.222 3
BIST (u_bist)                flop, scan input ``u_cfar.window[11][1]/CLK``                               ``u_bist.bist_dout[24]/SCD``                                        +0.123 0
BIST                         flop             ``u_combiner.u_store.g_macro[2].u_sram.read_data[44]/CLK`` ``u_bist.bist_dout[44]/D``                                          +0.353 2
counters (u_counters), extra flop, scan input ``u_counters.report_count[3]/CLK``                         ``u_counters.report_count[1]/SCD``                                  +0.147 0
counters                     flop             ``u_registers.min_metric[2]/CLK``                          ``u_counters.shadow_min_metric[2]/D``                               +0.172 3
control (u_control), extra   flop, scan input ``u_cfar.window[14][7]/CLK``                               ``u_control.q2/SCD``                                                +0.136 0
control                      flop             ``u_control.q1/CLK``                                       ``u_control.q2/D``                                                  +0.200 0
============================ ================ ========================================================== =================================================================== ====== =====

Every unit's worst hold path at fast is a scan-stitch path into a flop's scan input
(``SCD``), which the functional mode also times with ``scan_en`` at 0. Both the transform
and the combiner have such a path at +0.107 ns, this run's worst. The worst hold path into
a functional data input is the combiner's ``g_window[4].head[0]`` to ``body[84]`` at
+0.120 ns.

Not in the tables: the three reset synchronizers and the eight clock gates, whose worst
setup slacks are +6.04 ns and +5.08 ns, and the typical corner, setup at fast and hold at
slow, which only the sign-off run reports (+2.589 ns and +0.341 ns). Only one path per
endpoint is kept, so a unit's start column names the start of its endpoint's worst path.
The kit's extra DRC rules and the density rules ran apart (decks-02), and the timing cost
of the chip's fill in fill-01.
