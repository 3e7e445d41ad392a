signoff-18: release 1.5 rebuilt from a clean clone
==================================================

A clean clone of commit 3fea9ce, with no folder beside the checkout and an empty HOME, ran
``make signoff THREADS=6 SIGNOFF_JOBS=6 DENSITY_JOBS=4`` and then ``make handoff
THREADS=6``. Both ended with status 0, in 41 minutes together, and the checkout was
unchanged afterwards (``git status`` empty).

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_subband=4 synth_cells=34986 die_area_um2=3.0106e+06 core_area_um2=2.9344e+06
            cell_area_um2=9.5402e+05 wire_length_um=4.2683e+06 power_mw=58.947 period_ns=7.2727
            setup_slack_ns=0.90634 hold_slack_ns=0.073768
   SIGNOFF PASS bdet: 30 passed; not applicable: lock, frozen, levels, faults
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.96%, clock nets +2.34%
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   PASS the committed SRAM additions equal the recount within 0.1 mW
   PASS: reset state, 9444 storage cells held in reset at each of 2 resets, no control output unknown after reset
   TRIAL PASSED
   PARASITICS CHECK PASSED

The lock check has nothing to compare without the folder beside the checkout, and the
record check compares with the committed record of signoff-16, within 2% on every figure.
The synthesized and final netlists, the final DEF, the filled GDS, the fill shapes and the
list of nets that keep the clock gaps are byte-equal to those of signoff-17's build, the
rebuilt abstract and the six timing models equal the committed ones, and every figure of
the README's table that these runs measure is signoff-17's. Every own check passed, and
each of the 15 bad inputs was rejected. The fill stage took 19 minutes.

Not run here: the arc comparison, ``make rc-compare`` and the kit's extra DRC rules, which
are apart from ``make signoff`` (runs arc-03, signoff-17 and decks-06).
