place-08 to place-10: where placement's cells come from, and the fanout limit
==============================================================================

Placement grows the netlist from 40,416 cells at the floorplan to 47,143. The constraints
set a fanout limit of 8 on every net, and the question was how many of the added cells
that limit causes, and whether a limit derived from slew and load would serve better.

Placement now counts its cells after each step (``flow/buffer_census.tcl``, written to
``build/place/buffers.txt``), by the name prefix of the step that added them, and for every
buffer tree below a cell's output the buffers that a fanout limit of 8 alone would need
(a net with N sinks needs at least (N - 8) / 7 of them, rounded up). Run place-08 is the
flow of place-07 with the census; its layout figures equal place-07's.

======================= ======== ========= =========== ========= ========== =========
Step (place-08)         netlist  rebuffer  port        fanout    load slew  total
======================= ======== ========= =========== ========= ========== =========
floorplan               40,416   0         0           0         0          40,416
global placement        38,171   7,847     0           0         0          46,018
port buffers            38,163   7,846     383         0         0          46,392
design repair           38,375   7,795     383         698       541        47,792
timing repair           38,331   7,318     383         580       521        47,143
======================= ======== ========= =========== ========= ========== =========

Most of the growth comes from timing-driven global placement, which takes out the
synthesized buffers (2,245) and buffers and sizes the netlist again for timing, slew and
load (7,847 cells, 9.4% of the cell area by its own report). Port buffers add 383, design
repair 1,271 (698 of them for fanout) and timing repair takes about 650 away again. In the
placed netlist, buffer trees below cells hold 5,323 buffers, and the fanout limit alone
needs 3,100 of them, so about 3,100 of the 6,727 added cells are owed to the limit.

The limit itself is the kit's: its Liberty sets ``default_max_fanout`` to 8, and the
sign-off's electrical check holds every net to it on this kit, clock nets too. We placed
the block once without the SDC's ``set_max_fanout`` (place-09) and once with 1000 in its
place (place-10). Synthesis wrote the same 40,424 cells both times, both placements are
the same, and in both no signal net drives more than 8 loads, so synthesis and repair keep
the Liberty's limit either way.

============================== ============ ============ ============
Figure                         place-08     place-09     place-10
============================== ============ ============ ============
SDC fanout limit               8            none         1000
cells after placement          47,143       46,982       46,982
utilization                    49.7%        49.7%        49.7%
setup WNS, slow                +0.761 ns    +0.751 ns    +0.751 ns
combiner-region overflow       0            1            1
total overflow                 154          95           95
buffers the fanout limit needs 3,100        3,274        3,274
============================== ============ ============ ============

A limit derived from slew and load would be far looser. At the slow corner a drive-1 cell
may drive 0.3 pF, the Liberty's slew limit is 2.5 ns, and a load with its share of wire
(a median input of 2.7 fF and about 20 um at 0.17 fF/um) is about 6 fF, so load alone
would allow about 48 loads. The kit's 8 binds, so the constraints keep the line with this
reason, and the number of cells that it costs is the 3,100 above. The clock trees are
held to the same limit (their leaves take 8 sinks at most).

Only placement was run for place-09 and place-10, in scratch copies of the flow. Their
small differences from place-08 come from the changed constraints file alone.

Worst paths at placement (place-08, ideal clocks, before hold repair), written by
``flow/worst_paths.py`` from ``build/place/setup_slow.rpt``, ``hold_slow.rpt`` and
``hold_fast.rpt``:

========== ============ ===================================================== ============================================================== ======================= ==========
report     group        start                                                 end                                                            unit                    slack (ns)
========== ============ ===================================================== ============================================================== ======================= ==========
setup slow clk          u_combiner.u_store.g_macro[1].u_sram.g_256x48.u_macro u_combiner.u_store.g_macro[1].u_sram.read_data[23]$_DFFE_PP0P_ u_combiner.u_store      +0.760
setup slow asynchronous u_reset_sync.stages[1]$_DFF_PN0_                      u_transform.u_twiddle_0.value_im[7]$_DFFE_PP0P_                u_transform.u_twiddle_0 +1.360
setup slow path delay   u_control.q2$_DFF_PP0_                                u_correlator.u_state.g_64x64.u_macro/A_BIST_EN                 u_correlator.u_state    +1.770
setup slow axil_clk     scan_en (input)                                       u_registers.cfar_scale[6]$_DFFE_PP0P_                          u_registers             +2.100
hold slow  clk          u_cfar.group_word[34]$_DFFE_PP0P_                     u_cfar.u_rows.g_256x64.u_macro                                 u_cfar.u_rows           -0.510
hold slow  axil_clk     scan_in[7] (input)                                    u_axil_reset_sync.stages[0]$_DFF_PN0_                          u_axil_reset_sync       +0.390
hold slow  asynchronous u_axil_reset_sync.stages[1]$_DFF_PN0_                 u_registers.cfar_scale[4]$_DFFE_PP0P_                          u_registers             +1.520
hold fast  clk          u_cfar.group_word[34]$_DFFE_PP0P_                     u_cfar.u_rows.g_256x64.u_macro                                 u_cfar.u_rows           -0.210
hold fast  axil_clk     scan_in[7] (input)                                    u_axil_reset_sync.stages[0]$_DFF_PN0_                          u_axil_reset_sync       +0.120
hold fast  asynchronous u_axil_reset_sync.stages[1]$_DFF_PN0_                 u_registers.cfar_scale[4]$_DFFE_PP0P_                          u_registers             +0.590
========== ============ ===================================================== ============================================================== ======================= ==========

Setup is limited by the read of a partial-magnitude SRAM into its output register, which
the combiner's select and add trees follow. The hold misses into the CFAR rows SRAM's data
pins are the SRAM hold that the clock tree stage meets by clocking the SRAMs early (DR-08).
