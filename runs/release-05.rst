release-05: the release run of release 1.3
==========================================

``signoff run signoff/bdet.toml --release --out build/signoff/release13 -j 6`` on commit
d5d20b7, in the build of signoff-10 (the layout of rc-02 with the designed fill of
fill-04, the views of handoff-06), side by side with the clean-clone run signoff-11, which
builds in a folder of its own:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  lvs          13 of 13 items passed, 858 s
   PASS  drc          3 of 3 items passed, 889 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 981 s
           note: survivor 11 (all): rtl/bdet_clock_gate.v:9: u_combiner.u_store.g_macro[0].u_sram.clk inverted at pin CLK of u_transform.u_butterfly_2a.u_gate.u_cell
           note: survivor 12 (all): rtl/bdet_transform.v:32: u_transform.pulse_1b is never reset
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

Every figure equals signoff-10's (setup +0.8223 ns, hold +0.10551 ns, 76.842 mW). At a
release the extra benches do not count, so mutants 11 and 12 are survivors again, and the
design's bench alone meets the bars (28 of 30, 20 of 20). The release bars leave out the
kit's extra DRC rules on a block of this size, and the run does not check density. The
density rules ran on the same GDS in signoff-10 with TM2.c as the only marker, and the
extra rules ran on a copy of it in decks-04. The two pending rows (``size_estimate``,
``fill_bounded``) are the project's own and stay open. No make ran in the build folder
during the run.
