signoff-09: make signoff and make handoff from a clean clone of release 1.2
============================================================================

A fresh clone of da21cd0, with no build folder, ran ``make signoff THREADS=6
SIGNOFF_JOBS=8 DENSITY_JOBS=5`` and then ``make handoff THREADS=6``. It rebuilt synthesis,
floorplan, placement, clock trees, routing, the ECO, the fill and the views, ran the
sign-off with its record check and the density rules beside it, then every own check.
``make signoff`` took 48 minutes and ``make handoff`` one more.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   PASS: reset state, no control output unknown after reset
   PARASITICS CHECK PASSED
   FILL TIMING PASSED: 8 worst slacks of the grounded layout at or above zero
   TRIAL PASSED

The DEF and the filled GDS are byte-equal to those of signoff-08, and the seven rebuilt
views equal the committed ones. Every figure equals signoff-08's: setup +0.8223 ns and hold
+0.10554 ns, 76.84 mW, IR drop 0.087%, 50,977 placed cells. The record check held them to
``runs/signoff.csv``. Each own check rejected its bad input (broken scan chain, unreset
flop, bad abstract, bad view, bad SPEF, bad density report, bad fill timing summaries).
The RTL check left 114 compare points to random cycles, against 234 in signoff-08, within
the range of earlier runs.

Two earlier clean clones of this work are not records of the release. The first (of
ad5d2a5) was stopped to carry a fix of the parasitics check's bad input, whose fixed clock
net name no longer exists in the new tree. The second (of 7204d03) ended with the record
check failing on the wire length of ``runs/signoff.csv`` from route-04, which that commit
still held, and with the fill timing reading its extraction before it was written. Both
are fixed in da21cd0.
