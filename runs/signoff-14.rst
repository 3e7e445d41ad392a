signoff-14: release 1.4 with its Metal4 fill
=============================================

The layout of signoff-12 (commit f156a85) was filled again with the fill stage of commit
52d929d (run fill-05) in the same build, and nothing before the fill changed: the DEF,
the netlist and the unfilled GDS are signoff-12's. ``make views copy-views`` and then
``make signoff`` ran at 8 threads in 42 minutes, the fill stage taking 20 of them. Its
views went into ``views/`` at commit d15451e, and ``signoff run signoff/bdet.toml
--record -j 8`` on that commit and the same build gave SIGNOFF PASS with every recorded
figure unchanged, so ``runs/signoff.csv`` stayed as it was.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults
   figures: synth_cells=33787 cell_area_um2=8.8736e+05 wire_length_um=4.2603e+06
            power_mw=58.133 setup_slack_ns=0.84612 hold_slack_ns=0.093829

The ``--record`` run printed the same verdict with the record check not applicable (30
passed), since it writes the figures instead of comparing them.

Density and fill
----------------

``make drc-density`` now has TM2.c as its only marker:

.. code-block:: text

   CHIP rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   density run: 4 items, 3 passed
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer

Metal4 reaches 36.0% over the die and 29.1% in its lowest window (32.5% and 22.3% in
signoff-12). The other layers' fill is that of signoff-12. The fill's own checks:

.. code-block:: text

   FILL CAPACITANCE PASSED: total +7.95%, clock nets +2.29%
   func slow_1p08V_125C worst setup +0.8461 -> +0.7939 ns, loss 52.2 ps
   shift slow_1p08V_125C worst setup +1.0804 -> +1.0124 ns, loss 68.0 ps
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   grounded fill adds +0.414 mW (+0.71%), switching +0.414 mW

With the fill bounded from both sides the worst setup at slow is +0.784 ns in func and
+1.012 ns in shift mode, and the worst hold at fast +0.093 ns. The workload power is
58.13 mW without fill and 58.55 mW with the fill as grounded metal.

Views and own checks
--------------------

The abstract is byte-equal to signoff-12's. The six timing models changed only where
they read the grounded-fill extraction, that is their late arcs. Every own check passed
and rejected its bad input: the scan flush of all 8 chains, the reset-state check (8,602
storage cells held in reset at each of 2 resets, no control output unknown), its hidden
fault, the row span proof, the abstract, boundary (both modes at every corner), trial and
parasitics checks. The views give a worst port setup of +1.116 ns (``m_axis_tready``,
func at slow), hold +0.090 ns (``scan_in[0]``), and +9.239 ns in shift mode at the shift
budgets. The views' clock arrivals lie within 1.8 ps of sign-off's.

Not run
-------

* The kit's extra DRC rules ran apart on the same GDS (run decks-05).
* ``make arc-compare`` was not run on these views.
