decks-07: the kit's extra DRC rules on release 1.7's GDS
========================================================

``make drc-extra THREADS=2`` (a copy of ``signoff/bdet.toml`` with ``extra_rules = true``,
``signoff run --only drc -j 2`` in a folder of its own) ran on the filled GDS of
signoff-22, which signoff-23 rebuilt byte for byte, in 78 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4684 s
   deck: ran 862 KLayout rules; markers in <out>/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

No rule gives a marker. The fill of Metal2 and Metal3 at 36%, Metal2's clock gap of 1.2 um
and Metal5's memory-test gap of 0.8 um, which release 1.6 brought in without this deck,
keep the kit's fill rules. The SRAMs are the kit's black boxes here too, and the density
rules ran apart (signoff-22).
