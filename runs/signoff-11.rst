signoff-11: make signoff and make handoff from a clean clone of release 1.3
============================================================================

A fresh clone of d5d20b7, with no build folder, ran ``make signoff THREADS=6
SIGNOFF_JOBS=8 DENSITY_JOBS=5 FILL_JOBS=8`` and then ``make handoff THREADS=6``. It rebuilt
synthesis, the floorplan, placement, the clock trees, routing, the ECO, the designed fill,
the views and the picture, ran the sign-off beside the density rules, and then our own
checks. Both make calls ended with status 0, in 49 minutes together, side by side with the
release run release-05.

.. code-block:: text

   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.37%, clock nets +2.67%
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   FILL POWER PASSED
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   PASS: reset state, no control output unknown after reset
   BOUNDARY CHECK PASSED in func mode at slow (and at typ and fast, and in shift mode)
   TRIAL PASSED
   PARASITICS CHECK PASSED

The record check passed, so every main figure lies within 2% of signoff-10's. Each bad
input was rejected (scan, reset, abstract, boundary, parasitics, density, fill timing, fill
limits and fill power). The DEF, the filled GDS and the final netlist are byte-equal to
those of signoff-10, and the rebuilt views, netlists and abstract equal the committed
ones. The delivered SPEF files differ from signoff-10's only in their date line.
