decks-02: the kit's extra DRC rules and its density rules on the final layout
=============================================================================

The same two runs as decks-01, on the GDS of route-04, the layout of sign-off record
signoff-04, with its Metal5 straps over the rows and its new clock trees (``make
drc-extra THREADS=4`` and ``make drc-density THREADS=3``, side by side with other work).

The main and extra rules passed with no marker (3 of 3 items, 2,585 s), with the SRAMs as
the kit's black boxes. There was nothing to fix.

The density rules gave the 71 markers of an unfilled block, as on route-01:

============ ============ ============ ============ ===============================
Layer        route-01     route-04     minimum      800 x 800 um windows under 25%
============ ============ ============ ============ ===============================
Activ        32.5%        32.1%        35%          none
Metal1       26.7%        26.2%        35%          3
Metal2       12.6%        12.7%        35%          15
Metal3       17.9%        17.8%        35%          15
Metal4       13.6%        13.4%        35%          15
Metal5       7.8%         9.2%         35%          15
TopMetal1    5.7%         5.7%         25%          none
TopMetal2    0.0%         0.0%         25%          none
============ ============ ============ ============ ===============================

The Metal5 straps over the rows raise Metal5 by 1.4 points. The block is delivered
unfilled and the chip's fill must cover it (specification, section Floorplan). The
density rules were not run on a filled layout.
