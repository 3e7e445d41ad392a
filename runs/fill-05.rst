fill-05: Metal4 fill for the gated layout
=========================================

The fill of release 1.4 as first signed off (signoff-12, commit f156a85) missed two of
the kit's density rules on Metal4: M4.j, with 32.5% over the die against the 35% minimum,
and M4Fil.h, with 22.3% in the 800 um window at (400, 0) against 25%. Release 1.3's
layout had reached 35.7% with the same fill settings. We measured where Metal4's room
went on the unfilled GDS of signoff-12, changed how Metal4 fill is cut and which
memory-test keep-offs it keeps, and drew the fill of the same layout again. Nothing
before the fill stage changed.

Cause
-----

Metal4 fill keeps 0.42 um from every drawn shape, stays off the SRAMs, and keeps wider
gaps from the clock and memory-test wires beside it, above it and below it. A side
measurement (a script run on the unfilled GDS and routed DEF of signoff-12 with the
fill stage's own keep-off functions, not kept) counted each keep-off where the ones
before it had not already taken the area:

============================== ================== ================
Metal4 keep-off                window (400, 0)    whole die
============================== ================== ================
Drawn Metal4 and 0.42 um       41.0%              36.7%
SRAMs                          +4.1%              +7.2%
Clock wires beside, 2.0 um     +3.4%              +4.3%
Memory-test wires beside,      +14.5%             +9.4%
1.2 um
Clock wires above and below,   +5.0%              +6.0%
1.5 um
Memory-test wires above and    +13.7%             +7.0%
below, 0.5 um
Clock wires on Metal1 to       +1.2%              +1.9%
Metal3, 1.5 um
Left for fill                  17.1%              27.4%
============================== ================== ================

The memory-test keep-offs take the most. The BIST unit's buses of release 1.4 run long
across the south half, where the weak window lies, and their keep-offs above and below
on Metal3 and Metal5 and beside on Metal4 cut the room into strips between the vertical
Metal4 wires. The fixed 5.6 um grid of 5 um squares then wastes much of each strip: a
strip narrower than a square loses whatever falls into the grid's 0.6 um gaps, and a
piece under 1 um wide is dropped. With the memory-test keep-offs cut to the kit's 0.42 um
the grid found fill for only 21.0 of 35.3 points of room.

Trials
------

Each trial ran the fill stage's Metal4 job alone on signoff-12's unfilled GDS, with its
settings changed in a copy of the script (% of the die, and the lowest 800 um window):

========================================== ======= ========== ========= ===============
Metal4 fill                                Room    All fill   Delivered Lowest window
========================================== ======= ========== ========= ===============
Grid, memory-test 1.2 um beside, 0.5 um    25.4%   33.1%      32.5%     22.3%
above and below (signoff-12)
Grid, memory-test 0.42 um, none above and  35.3%   35.4%      34.7%     25.8%
below
Rows, memory-test 1.2 um, 0.5 um           25.4%   34.7%      34.0%     23.6%
Rows, memory-test 1.2 um, none             29.8%   36.1%      35.4%     26.7%
Rows, memory-test 0.8 um, none (chosen)    32.4%   37.8%      37.0%     29.1%
Rows, memory-test 0.42 um, none            35.3%   40.0%      37.0%     31.6%
========================================== ======= ========== ========= ===============

"Rows" is the new cut: the room is cut into rows 5 um high at the 0.6 um fill spacing,
across Metal4's vertical wires, each row piece wider than 5 um is split into equal
columns, and a piece with a notch or a neighbour under the spacing is trimmed around the
fault and opened again instead of being dropped. Without the trim the same room gave
37.2% instead of 40.0%, since 5.3 points of pieces failed the spacing check, most of them
at notches left by via landings. Rows stop 0.6 um short of each 100 um tile's edge, so
that a piece lies in one tile, because neighbouring tiles may take their fill at
different gaps.

We kept 0.8 um beside the memory-test wires and dropped the keep-off above and below
them on Metal4, which the specification keeps only where a layer has room to spare. The
shift-mode setup that the memory-test paths set had 1.08 ns of slack, and the fill's
setup loss 92 ps of its 150 ps budget left.

First pass
----------

``make signoff`` on commit 712ca84 (rows, memory-test 0.8 um and none, target 37%) gave
SIGNOFF FAIL on one DRC rule, and two of our checks failed:

.. code-block:: text

   fail rule/metal4_filler_Offgrid: 56391 of '3.1 metal4_filler_Offgrid: metal4_filler
        layer is Offgrid (All features are on a drawing grid of 5 nm)'
   FAIL total capacitance rises +8.04%, more than 8%

The density run had no Metal4 marker left: only TM2.c and the same off-grid rule. The
equal columns had been cut at the database's 1 nm unit, and the trims followed the
checker's markers, whose corners lie anywhere. The columns now round down to the 5 nm
grid and a trim removes the marker's box enlarged by the spacing and rounded out to the
grid. The fill stage also stops with an error on any fill shape that is not a rectangle
on the grid. Run with a 7 nm grid as a bad input it stopped at the first Metal4 shape,
as it should:

.. code-block:: text

   guard rejected: Metal4 fill shape (1055584,7847;...) is not a rectangle on the 0.007 um grid

At 37% Metal4 took 22.6 points of fill against 18.1 before, and the total capacitance
rose 0.68 points. The target for Metal4 is now 36%, one point over the minimum, so that
each tile leaves out its dearest pieces.

Second pass
-----------

``make signoff`` on commit 52d929d (signoff-14) passes the density rules with TM2.c as
the only marker, and every limit of the fill holds. The grounded-fill extraction and the
timing are those of ``make fill-timing``:

============================== ============== ============== ============== =========
Figure                         signoff-12     First pass     signoff-14     Limit
============================== ============== ============== ============== =========
Metal4, die / lowest window    32.5% / 22.3%  37.0% / 29.1%  36.0% / 29.1%  35% / 25%
Total capacitance              +7.36%         +8.04%         +7.95%         8%
Clock nets                     +2.20%         +2.30%         +2.29%         3%
Memory-test nets               +4.77%         +5.70%         +5.64%
Other nets                     +8.95%         +9.56%         +9.46%
Setup lost, func / shift       50 / 58 ps     52 / 68 ps     52 / 68 ps     150 ps
Bounded setup, func / shift    +0.786 /       +0.784 /       +0.784 /       0
                               +1.022 ns      +1.013 ns      +1.012 ns
Bounded hold, fast             +0.091 ns      +0.092 ns      +0.093 ns      0
Grounded fill power            +0.39 mW       n/a            +0.41 mW
============================== ============== ============== ============== =========

The other layers' fill is unchanged, so their density is signoff-12's: Metal1 37.0%,
Metal2 35.6%, Metal3 35.7%, Metal5 37.0%, TopMetal1 28.1%, Activ 36.4% and GatPoly 23.7%,
with the lowest windows at 31.3% on Metal2 and 30.5% on Metal3.

Not done and weak
-----------------

* The total capacitance stands 0.05 points under its limit, the thinnest margin of the
  fill's limits. A lower Metal4 target or a wider gap beside the memory-test wires would
  widen it at the cost of Metal4's own margin.
* The keep-off measurement and the trials used copies of the fill script that were not
  kept. Their settings are given above.
* The kit's extra DRC rules, which include the maximal deck's fill width and spacing
  rules, are run on this GDS in run decks-05.
