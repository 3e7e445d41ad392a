release-07: the release run of release 1.4
==========================================

``signoff run signoff/bdet.toml --release -j 8 --out`` a folder of its own, on commit
fbb752d (release 1.4's flow and views, d15451e, with later documents), in the build of
signoff-14, while the clean clone of signoff-15 finished its own checks in a folder of
its own:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  drc          3 of 3 items passed, 812 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 785 s
           note: survivor 12 (all): rtl/bdet_transform.v:33: u_transform.pulse_1b is never reset
           note: survivor 16 (all): rtl/bdet_clock_gate.v:9: ...g_gated_read.u_read_gate.clk inverted at pin CLK of u_transform.u_butterfly_2a.u_gate.u_cell
           note: survivor 92 (control): rtl/bdet_cluster.v:389: u_cluster.g_entry[0].row_span is never reset
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

It took 14 minutes. Every figure equals signoff-14's (setup +0.84612 ns, hold +0.093829
ns, 58.133 mW). At a release the extra benches do not count, so mutants 12 and 16 (the
clock gate bench catches both) are survivors again, and the design's bench alone meets
the bars. Mutant 92 survives every bench that sign-off runs, and no bench can catch it
through the ports and cell pins that sign-off's mutant netlist keeps (run mutants-02,
``make span-proof``). The gate-level reset-state bench catches its netlist form. The
release bars leave out the kit's extra DRC rules and the density rules, which ran apart on
the same GDS (runs decks-05 and signoff-14).
