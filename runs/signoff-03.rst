signoff-03: make signoff from a clean checkout
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=10`` ran in a fresh clone of commit 0da1cfc, with an
empty build folder. It synthesized, floorplanned, placed, built the trees, routed, ran the
ECO stage, merged the GDS, wrote the views and the picture, ran the whole sign-off and
then our own gate-level checks on the final netlist, in 29 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    3 of 3 items passed, 123 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  crossings    4 of 4 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  electrical   19 of 19 items passed, 294 s
   PASS  slack        39 of 39 items passed, 309 s
   PASS  corners      12 of 12 items passed, 317 s
   PASS  macros       19 of 19 items passed, 436 s
   PASS  exceptions   3 of 3 items passed, 651 s
   PASS  clocks       16 of 16 items passed, 652 s
   PASS  constrained  19 of 19 items passed, 652 s
   PASS  gatesim      22 of 22 items passed, 653 s
   PASS  sdc          21 of 21 items passed, 708 s
   PASS  power        4 of 4 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  routing      6 of 6 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  rtl          7 of 7 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 1458 s
   PASS  lvs          13 of 13 items passed, 1480 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS: 8601 flops on 8 chains
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   PASS: reset state, no control output unknown after reset

The record check now passes: every figure lies within 2% of ``runs/signoff.csv``, which
signoff-02 wrote, so the layout rebuilds from the committed files. The figures came out
equal to signoff-02's to the last digit (setup +0.665 ns, hold +0.087 ns, 51,312 placed
cells, 94.7 mW, 0.30% drop). Our own checks on the
final netlist passed: the scan flush through all eight chains (8,601 flops) and the
four-state reset check. Their broken twins failed as they must (one chain wrong; 4,110
cycles with unknown outputs).
