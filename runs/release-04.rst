release-04: the release run of release 1.2
==========================================

``signoff run signoff/bdet.toml --release --out build/signoff/release12 -j 6`` on the
layout of signoff-08 (commit 7158f2f, the filled GDS, the views of handoff-04), side by
side with the clean-clone run signoff-09:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 1531 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1706 s
           note: survivor 11 (all): rtl/bdet_clock_gate.v:9: u_combiner.u_store.g_macro[0].u_sram.clk inverted at pin CLK of u_transform.u_butterfly_2a.u_gate.u_cell
           note: survivor 12 (all): rtl/bdet_transform.v:32: u_transform.pulse_1b is never reset
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

Every figure equals signoff-08's. At a release the extra benches do not count, so mutants
11 and 12 are survivors again, and the design's bench alone meets the bars (28 of 30, 20 of
20). The release bars leave out the kit's extra DRC rules on a block of this size, and the
run does not check density. The density rules ran apart on the same GDS, with TM2.c as the
only marker (run fill-02). The two pending rows (``size_estimate``, ``rc_setup``) are the
project's own and stay open.

The first release run of this layout (release-03) is void. A make in the same build folder
rewrote the filled GDS while it ran, and its DRC and LVS found an empty file:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 351 s
           error run: files.gds: build/eco/bdet.gds is empty or is not a file

Nothing else was at fault, and no sign-off run now shares its build folder with a make.
