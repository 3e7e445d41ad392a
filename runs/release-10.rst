release-10: the release run of release 1.7
==========================================

``signoff run signoff/bdet.toml --release --out build/signoff/release -j 8`` ran on the
layout of release 1.7 in the working build (the layout that signoff-23 rebuilt byte for
byte), with signoff-22's record committed. It took 15 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 914 s
         note: survivor 12 (all): rtl/bdet_transform.v:33: u_transform.pulse_1b is never reset
         note: survivor 16 (all): rtl/bdet_clock_gate.v:9: ... clk inverted at pin CLK of u_transform.u_butterfly_2a.u_gate.u_cell
         note: survivor 91 (control): rtl/bdet_cluster.v:389: u_cluster.g_entry[0].row_span is never reset
   PASS  drc          3 of 3 items passed, 918 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=61.119 period_ns=7.2727 setup_slack_ns=0.80365 hold_slack_ns=0.086966
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

The lock check compared the locked files with the project and passed. The
bench has twelve runs, the levels run among them. The mutant bars are met by the design's
bench alone, with the same three survivors as release 1.6 (run release-09): two that the
clock gate bench catches and mutant 91, the cluster row span without its reset, which
``make span-proof`` shows can reach no port and the gate-level reset-state bench catches.
The release run leaves out the kit's extra DRC rules and does not run the density rules;
the density rules ran in signoff-22 and signoff-23, and the extra rules in decks-07.
