release-02: the release run of release 1.1
==========================================

``signoff run signoff/bdet.toml --release --out build/signoff/release11 -j 6`` on the
layout of route-04 at commit 0518725 (the layout of signoff-06 and signoff-07, the views of
handoff-03), side by side with the clean-clone run signoff-07, in 26 min 41 s:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  drc          3 of 3 items passed, 1501 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

Every figure equals signoff-06's. The release bars leave out the kit's extra DRC rules on
a block of this size and the run does not check density. Run decks-02 ran both on the same
GDS: the extra rules gave no marker, and the density rules show the unfilled block, whose
Metal2 and Metal3 windows the chip's fill cannot lift to the kit's minimum (fill-01). The
three pending rows (``size_estimate``, ``density_windows``, ``fill_floating``) are the
project's own and stay open. The RTL check left 233 compare points to random cycles.
