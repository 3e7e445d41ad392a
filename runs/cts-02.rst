cts-02: clock trees with the SRAM advance met on the extracted layout
======================================================================

Run cts-01 met the SRAM advance on the tree stage's estimates, but on the extracted layout
the CFAR rows and partial magnitudes 2 fell 0.03 and 0.05 ns short of it at slow. The
estimates read the register tree 0.11 to 0.12 ns slower than extraction does, and the
long SRAM branches hardly at all, so the advance read up to 0.11 ns high. The tree stage
now asks for 0.10 ns over the specification's advance at both corners. Nothing else
changed. The run is ``make cts route finish eco THREADS=4 -o build/place/bdet.odb`` on the
place-07 placement, then ``signoff run signoff/bdet.toml --only
slack,clocks,electrical,power --out build/signoff/cts-02 -j 4``.

Four SRAM branches climbed one or two nets higher, and partial magnitudes 1 now starts on
the ``clk`` input net, as the two correlator SRAMs already did:

.. code-block:: text

   SRAM                                             master                            before  needed    slow  needed    fast  tap                  repeaters
   u_cfar.u_rows.g_256x64.u_macro                   RM_IHPSG13_1P_256x64_c2_bm_bist    0.146   0.780   1.206   0.310   0.575  clknet_0_clk         1
   u_combiner.u_store.g_macro[1].u_sram.g_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist    0.190   0.810   1.068   0.320   0.483  clk                  3
   u_correlator.u_state.g_64x64.u_macro             RM_IHPSG13_1P_64x64_c2_bm_bist     0.181   0.780   0.877   0.310   0.374  clk                  4

Figures
-------

Route-01's figures come from its sign-off, run signoff-02. Insertion delay is the mean
clock arrival at the registers, and skew is the spread between the earliest and the latest
register, both from sign-off's clock arrivals. Hold buffers are counted by name in the
layout, and in route-01 the tree stage's count includes 10 cells of the placement.

===================================== ======================== ========================
Figure                                route-01 (signoff-02)    cts-02
===================================== ======================== ========================
clk buffers                           2,143                    1,560
axil_clk buffers                      13                       31
clk insertion, slow, typ, fast        2.131, 1.355, 0.912 ns   1.672, 1.073, 0.727 ns
axil_clk insertion, slow, typ, fast   0.598, 0.376, 0.248 ns   1.759, 1.090, 0.728 ns
axil_clk less clk, slow, typ, fast    -1.533, -0.979, -0.664   +0.087, +0.017, +0.001
clk skew, slow, typ, fast             0.415, 0.279, 0.204 ns   0.207, 0.152, 0.109 ns
axil_clk skew, slow, typ, fast        0.010, 0.006, 0.007 ns   0.021, 0.016, 0.015 ns
Port skew (worst)                     0.153 ns                 0.112 ns
Clock-pin slew, typical               73 ps                    101 ps
Hold buffers, tree stage              1,063                    56
Hold buffers, routed                  1,411                    134
Hold buffers, final                   not counted              138
Clock power, test=workload            30.1 mW                  12.5 mW
Total power, test=workload            94.7 mW                  76.5 mW
Setup slack, slow, typ, fast          +0.665, +1.946, +2.583   +0.751, +2.029, +2.635
Hold slack, slow, typ, fast           +0.273, +0.185, +0.087   +0.329, +0.183, +0.092
Wire length                           3.95 m                   3.85 m
===================================== ======================== ========================

The final hold buffer count of route-01 was not taken, because its ECO database is no
longer at hand.

Crossing paths
--------------

The worst path of each direction at each corner, from ``report_checks -from`` and ``-to``
the two clocks in an OpenROAD session on sign-off's database and parasitics of this run
(mode func):

============================ ====== ======= ======= ===========================================================
Paths                        corner setup   hold    worst setup path
============================ ====== ======= ======= ===========================================================
clk to axil_clk              slow   4.545   0.597   ``u_counters.sample_count[8]`` to ``u_registers.s_axil_rdata[8]``
clk to axil_clk              typ    5.495   0.340
clk to axil_clk              fast   6.032   0.174
axil_clk to clk              slow   5.219   0.673   ``u_registers.cfar_scale[5]`` to ``u_counters.shadow_cfar_scale[5]``
axil_clk to clk              typ    5.954   0.326
axil_clk to clk              fast   6.333   0.140
============================ ====== ======= ======= ===========================================================

Route-01's sign-off reports list only the worst ``clk`` to ``axil_clk`` setup paths, at
+2.895, +4.486 and +5.365 ns (slow, typical, fast), so the crossing setup gained 1.65 ns at
slow. Sign-off's per-endpoint slacks of route-01 give ``axil_clk`` to ``clk`` setup of at
least +5.234, +5.903 and +6.267 ns and hold of +0.824, +0.442 and +0.248 ns at endpoints
reached only from ``axil_clk``. No route-01 figure exists for ``clk`` to ``axil_clk`` hold.
The hold across the clocks now rests on the 0.15 ns of crossing uncertainty and the
0.1 ns hold margin, as inside one clock, instead of on 0.7 to 1.5 ns of skew.

SRAM advance and hold
---------------------

Advance of ``A_CLK`` under the ``clk`` register mean, and the worst hold slack of the SRAM pin
groups, on sign-off's database and parasitics (ns):

======================== ====== ====== ====== ====== ============================
SRAM                     needed slow   needed fast   worst hold, slow / typ / fast
======================== ====== ====== ====== ====== ============================
CFAR rows                0.78   1.081  0.31   0.469  0.56 / 0.35 / 0.23
partial magnitudes 0     0.81   0.889  0.32   0.377  0.66 / 0.39 / 0.23
partial magnitudes 1     0.81   0.966  0.32   0.407  0.91 / 0.54 / 0.33
partial magnitudes 2     0.81   1.008  0.32   0.432  1.07 / 0.64 / 0.40
partial magnitudes 3     0.81   0.925  0.32   0.394  1.18 / 0.69 / 0.42
correlator history       0.78   0.877  0.31   0.354  0.65 / 0.38 / 0.22
correlator state         0.78   0.811  0.31   0.332  0.80 / 0.47 / 0.28
channelizer history      0.64   0.956  0.26   0.410  0.76 / 0.45 / 0.27
======================== ====== ====== ====== ====== ============================

On the tree alone, before any hold buffer, every pin group met hold at slow and fast in
the tree stage's report (``build/cts/sram_hold.rpt``), the worst being the correlator
history's data pins at +0.21 ns at fast (+0.07 ns on the CFAR rows in run cts-01). The
correlator state, whose branch starts at the ``clk`` input, keeps 0.03 ns at slow and 0.02
ns at fast over its advance, which is the floor that the specification's clocking section
names for the insertion delay.

Not met or not run
------------------

- ``electrical`` still fails on the BIST read net of run cts-01, now 2.786 ns at
  ``remap13040/B`` and 2.765 ns at ``u_bist._0625_/Y`` against 2.507 ns at slow. The net
  comes from the placement and is for the routing and ECO stages' slew repair.
- The tree stage balances ``axil_clk`` on estimates. On the extracted layout it arrives
  0.087 ns late at slow, within the 0.2 ns aim but not centred.
- The other sign-off checks were not run, and no full sign-off was started.
