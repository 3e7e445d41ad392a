release-06: the release run of release 1.4
==========================================

``signoff run signoff/bdet.toml --release -j 6 --out`` a folder of its own, on the working
tree of commit cbb9a58 with the figures of signoff-12 recorded (as committed in e1d5da7),
in the build of signoff-12 (the layout of gating-02 built at commit f156a85), side by side
with the clean-clone run signoff-13, which builds in a folder of its own:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  drc          3 of 3 items passed, 842 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 965 s
           note: survivor 12 (all): rtl/bdet_transform.v:33: u_transform.pulse_1b is never reset
           note: survivor 16 (all): rtl/bdet_clock_gate.v:9: ...g_gated_read.u_read_gate.clk inverted at pin CLK of u_transform.u_butterfly_2a.u_gate.u_cell
           note: survivor 92 (control): rtl/bdet_cluster.v:389: u_cluster.g_entry[0].row_span is never reset
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

It took 16 minutes. Every figure equals signoff-12's (setup +0.84612 ns, hold +0.093829
ns, 58.133 mW). At a release the extra benches do not count, so mutants 12 and 16 (the
clock gate bench catches both) are survivors again, and the design's bench alone meets the
bars. The release bars leave out the kit's extra DRC rules on a block of this size, and
the run does not check density, which fails on Metal4 in signoff-12. Beside the run, ``make arc-compare`` and ``make power-units`` read
the build and wrote only folders of their own; nothing rebuilt the layout.

Not done: survivor 92 of the control set, a cluster entry's row span without its reset,
has no test that catches it. It was a survivor on the gated RTL before this run, and it
is listed in the README as a weakness.
