decks-01: the kit's extra DRC rules and its density rules on route-01
=====================================================================

The sign-off configuration leaves out the kit's extra DRC rules (``[decks] extra_rules =
false``, as a release of over 10,000 cells does) and its density rules. We ran each once
on the GDS of route-01, the layout of sign-off record signoff-02, each in a copy of the
configuration with only the DRC check (``make drc-extra`` and ``make drc-density`` write
the same copies), in the background at 4 cores.

The main and extra rules passed with no marker: 3 of 3 items, 2,889 s, with the SRAMs as
the kit's black boxes. There was nothing to fix.

The density rules failed, as an unfilled block must. The global densities over the die,
and the windows under their minimum, from the deck's report:

============ ============== ============ =====================================
Layer        global density minimum     800 x 800 um windows under 25%
============ ============== ============ =====================================
Activ        32.5%          35%          (no window rule failed)
Metal1       26.7%          35%          3
Metal2       12.6%          35%          15
Metal3       17.9%          35%          15
Metal4       13.6%          35%          15
Metal5       7.8%           35%          15
TopMetal1    5.7%           25%          (no window rule failed)
TopMetal2    0.0%           25%          (no window rule failed)
============ ============== ============ =====================================

The block is delivered unfilled and the chip's fill must cover it (specification, section
Floorplan). TopMetal2 is the chip's layer and stays empty here. The density rules were
not run on a filled block, since no fill is drawn here.

Both runs must be repeated on the final layout, which has Metal5 straps over the rows and
new clock trees.
