decks-05: the kit's extra DRC rules on the GDS of release 1.4
=============================================================

The Metal4 fill of run fill-05 is cut from its room in rows, with column widths and
notch trims of its own, so the kit's extra rules, which hold the fill's own width and
spacing rules (M4Fil.a1, M4Fil.b) and which sign-off leaves out on a block of this size,
ran on the final GDS of signoff-14. The run used a copy of that GDS (byte-equal, SHA-256
eb2c98d2...) in a folder of its own, so that no make in the build folder could touch it,
and a copy of the sign-off configuration with ``extra_rules = true``, as ``make
drc-extra`` does: ``signoff run ... --only drc -j 2``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4074 s
           note: density was not checked
   deck: ran 862 KLayout rules; markers in /var/cache/decks05/extra/drc
   drc_violations 0

All 862 rules ran and none gave a marker, Metal4's fill width, fill spacing and fill to
TRANS rules included. The SRAMs stay the kit's black boxes. The density rules ran apart
in signoff-14 (TM2.c only). The first pass of fill-05 had 56,391 Metal4 fill shapes off
the 5 nm grid, which sign-off's own DRC found, and it was not run through the extra rules.
