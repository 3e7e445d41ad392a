decks-04: the kit's extra DRC rules on the GDS of release 1.3
=============================================================

The designed fill of fill-04 changes every fill shape of the GDS, so the kit's extra rules,
which hold the fill's own width and spacing rules and which sign-off leaves out on a block
of this size, ran again. The run used a copy of signoff-10's filled GDS (byte-equal, SHA-256
48b4ab83...), so that no make in the build folder could touch it, and a copy of the sign-off
configuration with ``extra_rules = true`` that names that copy, as ``make drc-extra`` does:
``signoff run ... --only drc -j 2``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4828 s
           note: density was not checked
   deck: ran 862 KLayout rules
   drc_violations 0

All 862 rules ran and none gave a marker, fill width and fill spacing included. The SRAMs
stay the kit's black boxes. The density rules ran apart in signoff-10 (TM2.c only). The
same GDS is built again byte for byte by the clean clone of signoff-11.
