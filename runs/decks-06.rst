decks-06: the kit's extra DRC rules on release 1.5's GDS
========================================================

Sign-off leaves the kit's extra DRC rules out on a block of this size, and they hold the
fill's own width and spacing rules. A copy of ``signoff/bdet.toml`` with ``extra_rules =
true`` (as ``make drc-extra`` writes it) ran ``signoff run --only drc -j 2`` on the filled
GDS of signoff-17, in a folder of its own, in 61 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3677 s
   deck: ran 862 KLayout rules; markers in <out>/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

No rule gives a marker, so the fill with the narrower memory-test gaps on Metal2 and Metal3,
the nets kept at the clock gaps and the window floor keeps the kit's fill rules. The SRAMs
are the kit's black boxes here too, and the density rules ran apart (signoff-17).
