signoff-20: release 1.6 rebuilt from a clean clone
==================================================

A clean clone of commit 1ab8da4, with no folder beside the checkout and an empty HOME, ran
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` and then ``make handoff THREADS=8``.
Both ended with status 0, the first in 51 minutes, the second in under one, since the
views were already written. The checkout was
unchanged afterwards (``git status`` empty), so the record that the run wrote equals the
committed one. Commits after 1ab8da4 change only the metal ECO stage's files, the
documents and the run records, none of which ``make signoff`` or ``make handoff`` reads.

.. code-block:: text

   SIGNOFF PASS bdet: 29 passed; not applicable: lock, frozen, levels, faults, record
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.82%, clock nets +2.28%
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   FILL POWER PASSED
   PASS: 9696 flops on 8 chains
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   PASS: reset state, 9696 storage cells held in reset at each of 2 resets, no control output unknown after reset
   ABSTRACT CHECK PASSED
   BOUNDARY CHECK PASSED in func mode at slow
   TRIAL PASSED
   PARASITICS CHECK PASSED

The lock check has nothing to compare without the folder beside the checkout, and the
record check, run with ``--record``, wrote the record instead of comparing it. The
synthesized and final netlists, the placed and final DEF and the filled GDS are byte-equal
to those of the working build of signoff-19 after its new fill, the rebuilt abstract and
six timing models equal the committed ones, and every own check passed with each of its
bad inputs rejected.

============================================== =============================================
Figure                                         signoff-20
============================================== =============================================
Setup at slow, func and shift                  +0.871 ns, +0.966 ns
Hold at fast                                   +0.088 ns
Bounded by the fill, setup and hold            +0.830 ns (func), +0.924 ns (shift), +0.083 ns
Setup lost to the fill, func and shift         14 ps, 42 ps
Fill capacitance, total and clock nets         +7.82%, +2.28%
Density, lowest global and window              Metal3 35.4%, Metal5 window 26.3%
Static IR drop, VDD and VSS                    0.087%, 0.114%
Workload power, without and with fill          61.80 mW, 62.22 mW
SRAM additions against the recount             equal on every macro
Port budgets from the views, setup and hold    +0.842 ns, +0.081 ns
Shift-mode models, setup and hold              +8.645 ns, +0.081 ns
Views' clock arrivals against sign-off's       within 1.6 ps
============================================== =============================================

Release commit
--------------

A second clean clone, of d10dca1 itself, the commit named release 1.6, ran ``make signoff
THREADS=8`` without ``--record`` and then ``make handoff THREADS=8``, both with status 0
(45 minutes for the first). Its record check compared the run with the committed record,
its checkout stayed unchanged, and its netlists, DEF, GDS and views equal those above:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 30 passed; not applicable: lock, frozen, levels, faults
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.82%, clock nets +2.28%
   PASS: reset state, 9696 storage cells held in reset at each of 2 resets, no control output unknown after reset
   ABSTRACT CHECK PASSED
   TRIAL PASSED
   PARASITICS CHECK PASSED

Not run here: the arc comparison, ``make rc-compare``, the metal ECO trial and the kit's
extra DRC rules, which are apart from ``make signoff``.
