signoff-02: SIGNOFF PASS on the routed block
=============================================

After the fixes of signoff-01 (port buffers, scan output drivers, slew repair in the ECO,
structure allowances and the cluster table under ``[[retimed]]``), ``make eco views
picture`` rebuilt the layout (route-01) from commit 9310b21's flow and ``signoff run
signoff/bdet.toml -j 12 --record`` passed every check in 23 minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 71 s
   PASS  bench        15 of 15 items passed, 77 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  antenna      1 of 1 items passed, 150 s
   PASS  crossings    4 of 4 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 227 s
   PASS  corners      12 of 12 items passed, 236 s
   PASS  slack        39 of 39 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  macros       19 of 19 items passed, 315 s
   PASS  exceptions   3 of 3 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 547 s
   PASS  constrained  19 of 19 items passed, 547 s
   PASS  gatesim      22 of 22 items passed, 548 s
   PASS  sdc          21 of 21 items passed, 659 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  power        4 of 4 items passed, 803 s
   PASS  routing      6 of 6 items passed, 920 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  rtl          7 of 7 items passed, 1265 s
   PASS  lvs          13 of 13 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 1387 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================== ======================= =======================
Figure                              signoff-01              signoff-02
=================================== ======================= =======================
Checks failed                       4                       0
Setup slack, func, slow             +0.442 ns               +0.665 ns
Setup slack, func, typical          +2.115 ns               +1.946 ns
Setup slack, shift, slow            +0.815 ns               +0.724 ns
Hold slack, func, slow              +0.229 ns               +0.273 ns
Hold slack, worst (fast)            +0.079 ns               +0.087 ns
Clock latency, skew, slew (typical) 2.04 ns, 0.48 ns, 65 ps 2.13 ns, 0.42 ns, 73 ps
Port skew                           0.151 ns                0.153 ns
Power (test=workload, typical)      95.4 mW                 94.7 mW
Static IR drop, worst rail          0.30%                   0.30% (3.6 mV)
Placed cells, utilization           51,885, 52.9%           51,312, 52.5%
Wire length                         3.98 m                  3.95 m
DRC markers, router violations      0, 0                    0, 0
Coverage, lines and branches        94.2%, 95.6%            94.2%, 95.6%
Mutants caught                      28 of 30, 20 of 20      28 of 30, 20 of 20
=================================== ======================= =======================

What the pass leaves out, as the report's notes say: the kit's extra DRC rules
(``[decks] extra_rules = false``) and its density rules were not run, the SRAMs are the
kit's black boxes in DRC and LVS, the drop is static with ideal supplies on the 28
TopMetal1 pin shapes of each rail, and the power has no glitches. The figures were
recorded in ``runs/signoff.csv``, which the record check holds later runs to.
