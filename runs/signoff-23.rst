signoff-23: release 1.7 rebuilt from a clean clone
==================================================

A clean clone of commit b54957f, the commit named release 1.7, with no folder beside the
checkout and an empty HOME, ran ``make signoff THREADS=8`` and then ``make handoff
THREADS=8``. Both ended with status 0, in 50 minutes together, and the checkout was
unchanged afterwards (``git status`` empty).

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 30 passed; not applicable: lock, frozen, levels, faults
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.98%, clock nets +2.41%
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   FILL POWER PASSED
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   PASS: reset state, 9694 storage cells held in reset at each of 2 resets, no control output unknown after reset
   ABSTRACT CHECK PASSED
   TRIAL PASSED
   PARASITICS CHECK PASSED

The lock check has nothing to compare without the folder beside the checkout. The record
check compared the run with the record of signoff-22 and passed. The synthesized and final
netlists, the placed and final DEF, the filled GDS, the abstract and the timing models are
byte-equal to those of the working build of signoff-22, and every own check passed with
each of its bad inputs rejected. The figures are those of signoff-22.

Not run here: ``make reset-reach``, ``make arc-compare``, ``make power-units`` and ``make
cfar-upset`` (run on the working build, signoff-22), ``make rc-compare``, the metal ECO
trial and the kit's extra DRC rules, which are apart from ``make signoff``.
