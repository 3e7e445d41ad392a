signoff-21: the layout with the five-bit entry metric, first sign-off
======================================================================

The RTL of commit 71f3b5d (CFAR entry metric ``m10 = sat_u10((M + 16) >> 5)``) went
through synthesis, the whole layout flow and ``make signoff THREADS=8
SIGNOFF_OPTIONS=--record`` in a working build on a new machine, with the testbench of
86c90b9 (the levels run, run levels-01). Synthesis gave 35,017 cells, 31 more than release
1.6; the outline, the pins and the spare clusters are release 1.6's.

.. code-block:: text

   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record
   total capacitance    612.024 pF -> 661.605 pF (+8.10%)
   FAIL total capacitance rises +8.10%, more than 8%
   func slow_1p08V_125C worst setup +0.8037 -> +0.7792 ns, loss 24.4 ps
   shift slow_1p08V_125C worst setup +1.0373 -> +0.9461 ns, loss 91.2 ps

Sign-off passed, but the fill's capacitance check did not. The routed wires are 4.9%
shorter than release 1.6's (4.25 against 4.47 m), so Metal2 and Metal3 had more room and
their fill met its target of 37%, where on release 1.6 it ran out of room at 36.2% and
35.4%, and the grounded fill added 8.10% to the nets' capacitance. Metal2 and Metal3 now aim at 36%, 1 point over the kit's minimum as on the
other layers (commit 280631b). Only the fill stage ran again.

========================== ===================== =====================
Figure                     fill of signoff-21    fill of 280631b
========================== ===================== =====================
Metal2, Metal3 with fill   37.0%, 36.6%          36.0%, 36.0%
Total capacitance          +8.10%                +7.98%
Clock nets                 +2.44%                +2.41%
Setup loss, func and shift 24.4 ps, 91.2 ps      24.2 ps, 91.1 ps
Bounded hold at fast       +0.0788 ns            +0.0798 ns
========================== ===================== =====================

Every other own check of this run passed with its bad input rejected: density with TM2.c
only, the scan flush and the reset state on 9,694 flops, the abstract, boundary,
integration trial and parasitics checks, the fill's power and the SRAM additions. The
margin of the capacitance limit is now 0.02 points, the thinnest of the fill's limits.
