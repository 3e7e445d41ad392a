eco-trial-01: a metal-only change on release 1.6's spares
=========================================================

The metal ECO stage was tried on release 1.6's own layout with a change of the kind that a
chip team asks for after first silicon: a sticky FIFO_FULL bit, set in every cycle in which
the report FIFO holds four reports, cleared by a counter clear, and read at 0x38
(``tests/trial/fifo_full_seen.patch``). It needs a new register and a new read term, and
it stays outside ``rtl/``, the specification and the release.

Run
---

``make metal-eco THREADS=4`` then ``make metal-eco-signoff``, ``make base-compare-bad`` and
``make metal-patch-broken`` on the build of signoff-19 (commit d10dca1). The stage took
27 minutes, most of it the fill of Metal1 to Metal5.

.. code-block:: text

   BASE EQUALS ITS DIGEST, 86 parts
   patch: changed register:u_registers.s_axil_rdata[0]$_DFFE_PP0P_ (old function with a cube)
   patch: new register:u_counters.fifo_full_seen$_DFFE_PP0P_
   patch: 6 gates, 1 flops, 9 inputs, 1 outputs
   verify: 11583 points compared on 32768 patterns (seed 2)
   verify: PASSED
   metal ECO: 18 nets routed again
   open extraction, round 1: 0 nets
   metal ECO: 51894 supply grid shapes unchanged
   cells added, removed, resized or moved, or grid shapes changed 0
   router violations 0
   antenna violations 0
   BASE LAYERS EQUAL on 17 layers

Of the 11,582 points of the release (registers, clock gate enables, SRAM inputs and
outputs) the derivation found exactly the two that the change touches. The read data bit
is written as its old function with one product term added, so the patch reuses the read
multiplexer that the release already has.

Spares
------

The patch maps to two AOI21, two inverters, a NOR4 and a flop, on six spares of three
clusters beside the register block and the report FIFO. Distance is Manhattan, from the
spare to the mean place of the logic that it joins.

========================== ================== ======== ========= ===============
Spare                      patch cell         cluster  distance  clock
========================== ================== ======== ========= ===============
spare_13_02_sdfrbp_1_0     fifo_full_seen     13_02    171 um    ``clk``, as in the base
spare_13_01_inv_1_1        inverter           13_01    21 um
spare_13_01_nor4_1_0       NOR4               13_01    70 um
spare_12_01_a21oi_1_0      AOI21              12_01    107 um
spare_12_01_inv_1_1        inverter           12_01    28 um
spare_13_01_a21oi_1_0      AOI21              13_01    122 um
========================== ================== ======== ========= ===============

The nearest spare flops, in cluster 13_01, are on ``axil_clk``, so the new ``clk`` register
went to the next ``clk`` cluster, 171 um from its logic. Its path has several nanoseconds
of slack (the report FIFO's reach is 963 um). The flop keeps its clock, reset and chain
from the base, and only its data input was reconnected. The first trial, on the same layout
before a fix, tapped ``s_axil_araddr[2]`` ahead of its port buffer and gave one buffer a
ninth load, which sign-off's ``electrical`` check failed; the patch now takes, among the
released nets of the same function, one that no port drives and that has room under the
fanout limit of 8. That trial also showed that ``frozen`` checks the layers that
``layers`` names, so the configuration names TopVia1 and TopMetal1.

Sign-off
--------

``signoff run signoff/bdet_trial.toml`` with every check but ``bench``, ``coverage``,
``mutants``, ``goals``, ``rebuilt`` and ``record``, in its own folder:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF PARTIAL bdet-trial (not signed off): 26 passed; not run: bench, coverage, mutants, rebuilt, levels, goals, faults, record

================================== ====================================================
Item                               Result
================================== ====================================================
``frozen``                         ports, pins, pin order, outline, base layers, TopVia1
                                   and TopMetal1 unchanged; cells added, removed, resized,
                                   moved 0; nets routed again 22
``equiv``                          9,445 registers, 171 outputs and 1,868 macro inputs
                                   proved equal to the resynthesized netlist
``rtl``                            9,344 of 9,458 registers proved against the changed
                                   RTL, 114 points on 64 random runs with no difference
Setup at slow, func and shift      +0.871 ns, +0.966 ns
Hold at fast, func and shift       +0.088 ns, +0.088 ns
Setup and hold at typical          +1.887 ns, +0.169 ns
DRC, LVS on the filled GDS         0 markers, clean
Power, workload, typical           61.80 mW (goal 65.0 mW, judged by hand)
Static IR drop                     0.114%
Base layers against the release    17 layers equal
================================== ====================================================

``frozen`` counts 22 nets routed again: the 18 that the stage touched and four neighbours
that the router moved beside them (``clknet_leaf_11_axil_clk``, ``net3771``,
``u_counters._0131_``, ``u_counters._0183_``), on Metal1 to Metal5 alone. The goals stay
out because the throughput goal needs the design's bench; the power figure lies within the
goal of 65.0 mW. The design's bench passes every run on the changed RTL (``make
trial-bench``), and the directed test of STATUS passes in both simulators and fails on
``rtl/`` (``make trial-status``, ``make trial-status-broken``). The bench reads 0x38 only
in its registers run, before the FIFO has ever been full, so it cannot see the change.

Fill and own checks
-------------------

The fill of Metal1 to Metal5 was drawn again with the 18 touched nets at the clock nets'
gaps, and the fill of Activ, GatPoly and TopMetal1 was copied from the release (6,763,
18 and 10,999 shapes). ``make metal-eco-signoff`` then ran the release's own checks on
the changed layout, all with status 0:

.. code-block:: text

   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.80%, clock nets +2.28%
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   func slow_1p08V_125C worst setup +0.8712 -> +0.8573 ns, loss 13.8 ps
   shift slow_1p08V_125C worst setup +0.9659 -> +0.9235 ns, loss 42.4 ps
   PASS: 9696 flops on 8 chains
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   PASS: reset state, 9696 storage cells held in reset at each of 2 resets, no control output unknown after reset
   verilator: PASS: status register
   poppy: PASS: status register

The metal density after the ECO is that of the release within 0.1 point on every layer
(Metal3 35.4%, Metal5 36.0%). The used spare flop stays on its chain, so the chains keep
their lengths, and the new register is reached by the flush like every other flop.

Bad inputs
----------

``make base-compare-bad`` moves one Activ fill shape of the released GDS by 0.1 um, and
both the layer comparison and the digest check reject it; ``make metal-patch-broken``
bypasses one gate of the mapped patch, and the patch check fails on it:

.. code-block:: text

   FAIL layer 1/22: 6734 and 6734 top-cell polygons, 0.7800 um2 differ, first at (1056.000, 1.100) um
   the base comparison and the digest check rejected the moved shape, as they should
   verify: FAIL register:u_registers.s_axil_rdata[0]$_DFFE_PP0P_: differs in 38 of 32768 patterns
   patch_gate_dropped: verify failed with _06_ (sg13g2_inv_1) bypassed, as it must

Not checked
-----------

- A change that needs a gated clock, a reset value of 1, a delay cell for hold, a diode or
  a long wire over the combiner band; the trial used none of them.
- The four neighbours that the router moved were not held; the router was left to route
  the touched nets among the others.
- The patch's function rests on random simulation in the stage (32,768 patterns) and on
  sign-off's ``equiv`` and ``rtl``, whose 114 restructured points rest on random cycles.
