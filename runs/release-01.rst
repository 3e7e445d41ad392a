release-01: the release run of release 1.0
==========================================

``signoff run signoff/bdet.toml --release --out build/signoff/release -j 4`` on the layout
of route-04 (commit ec9cc7b, the layout of signoff-04 and signoff-05), side by side with
the clean-clone run signoff-05:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1867 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

Every figure equals signoff-04's. The release bars leave out the kit's extra DRC rules on a
block of this size and the run does not check density; run decks-02 ran both on the same
GDS (extra rules: no marker; density: the 71 markers of an unfilled block, which the
chip's fill must cover). The RTL check left 233 compare points, multiplier and sum
outputs, to random cycles, as in rtl-01. The pending row ``size_estimate`` (40,424 cells
against the estimated 31,000) is the project's own and stays open.
