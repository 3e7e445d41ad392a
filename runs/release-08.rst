release-08: the release run of release 1.5
==========================================

``signoff run signoff/bdet.toml --release --out <own folder> -j 6`` ran on the layout of
signoff-17 from the checkout of release 1.5's commit 3fea9ce, whose ``runs/signoff.csv``
already held signoff-17's record (committed next as fe52d00). It took 13.5 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 702 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 805 s
         note: survivor 12 (all): rtl/bdet_transform.v:33: u_transform.pulse_1b is never reset
         note: survivor 16 (all): rtl/bdet_clock_gate.v:9: ... clk inverted at pin CLK of u_transform.u_butterfly_2a.u_gate.u_cell
         note: survivor 91 (control): rtl/bdet_cluster.v:389: u_cluster.g_entry[0].row_span is never reset
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=58.947 period_ns=7.2727 setup_slack_ns=0.90634 hold_slack_ns=0.073768
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

The mutant bars are met by the design's bench alone, since extra benches do not count at a
release. Its three survivors are the two that the clock gate bench catches (a transform
item pulse without its asynchronous reset, and an inverted clock at one butterfly's gate)
and mutant 91, the cluster row span without its reset, which ``make span-proof`` shows can
reach no port and the gate-level reset-state bench catches. The release run leaves out the
kit's extra DRC rules and does not run the density rules; the density rules ran in
signoff-17 and the extra rules in decks-06.
