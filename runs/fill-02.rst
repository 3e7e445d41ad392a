fill-02: the block's own fill at the kit's density rules
========================================================

Run fill-01 concluded that no fill at the kit's spacings could lift the block's Metal2 and
Metal3 800 um windows to 25%, and the block went out unfilled with a request for a density
waiver. That conclusion came from the fill recipes, not from the layout. Both recipes drew
small squares on a fixed raster (2 x 5 um at 1.2 um, or 3.5, 4 and 1 um squares 1.5 to
2.0 um apart), and a raster square is dropped wherever any part of it comes within the
spacing of a wire. On Metal2 the block has 13% of drawn metal, mostly short wires spread
over the rows, where a raster square often meets one.

We measured the room itself and then drew fill that uses it. ``flow/fill.py`` runs after
the ECO stage (``make eco`` now ends with it) on the layout of commit 7158f2f, which is the
layout of run rc-01 rebuilt by the flow with its own RC settings. For each layer it takes
the block's shapes from the merged GDS, sizes them by the kit's spacing (0.42 um on Metal1
to Metal5, 3.0 um on TopMetal1), adds the SRAMs on Metal1 to Metal4 and every placed cell
on Activ and GatPoly, and keeps what is left at least one minimum fill width wide. That is
the room. The fill cuts the room into squares of the largest fill size on a grid whose
gaps are the fill spacing, and opens each piece to the minimum width. The rules and their
values are in the specification (section Floorplan).

Room for fill
-------------

Share of each region that the room covers, and what fill at the rules' smallest spacing
and the delivered fill reach there (``build/eco/fill.rpt``):

========= ======== ========= ======= ======= ============= =========
Layer     Region   Area mm2  Drawn   Room    Fill at limit Delivered
========= ======== ========= ======= ======= ============= =========
Metal1    rows     2.216     25.2%   28.9%   20.7%         20.7%
Metal1    channels 0.148     11.8%   36.6%   27.9%         27.9%
Metal2    rows     2.216     7.5%    55.7%   40.6%         40.6%
Metal2    channels 0.148     9.3%    55.1%   40.6%         40.6%
Metal3    rows     2.216     13.5%   38.2%   28.3%         28.3%
Metal3    channels 0.148     13.3%   40.2%   30.3%         30.3%
Metal4    rows     2.216     5.3%    70.9%   54.4%         35.3%
Metal5    rows     2.216     8.8%    65.1%   50.0%         26.8%
Metal5    SRAMs    0.571     9.5%    84.4%   66.4%         42.5%
TopMetal1 rows     2.216     5.9%    78.1%   42.6%         42.6%
Activ     channels 0.148     0.0%    86.3%   59.3%         59.3%
Activ     margin   0.076     0.3%    78.6%   57.6%         57.6%
========= ======== ========= ======= ======= ============= =========

The SRAMs (0.571 mm2) keep 39 to 47% of their own metal on Metal1 to Metal4 and leave no
room there. Over the rows, Metal2 has room on more than half the area, so Metal2 and
Metal3 were never short of room. Metal1 has the least room in the rows, because the cells'
own Metal1 and the rails take most of it, but its cells bring 25% by themselves. Activ
fill fits only outside the cells, in the channels and halos (0.148 mm2) and the die
margin (0.076 mm2), about 6% of the die. The report lists every window of every layer.

Every 800 um window of the three tightest layers (% of the window): drawn, room, and drawn
with the delivered fill. The report gives every layer.

.. code-block:: text

   window (um)          Metal2: drawn room  filled  Metal3: drawn room  filled  Activ: drawn room  filled
   0,0 800,800                   9.6% 56.1%   50.7%         13.6% 44.8%   47.2%        32.3%  3.8%   35.0%
   400,0 1200,800               10.8% 49.3%   46.6%         16.7% 32.6%   40.8%        32.7%  3.6%   35.2%
   800,0 1600,800               13.8% 40.1%   42.2%         21.1% 20.5%   35.7%        32.5%  6.5%   37.0%
   1200,0 2000,800              15.3% 39.6%   43.7%         21.5% 23.1%   38.3%        32.1%  7.3%   37.1%
   1318,0 2118,800              15.2% 41.1%   44.8%         21.1% 25.5%   39.6%        32.3%  6.6%   36.9%
   0,400 800,1200                8.8% 55.6%   49.7%         11.7% 49.2%   48.6%        32.8%  2.6%   34.6%
   400,400 1200,1200            14.3% 41.0%   43.9%         19.7% 27.3%   39.8%        32.8%  4.5%   35.8%
   800,400 1600,1200            16.4% 35.2%   41.4%         23.1% 17.6%   35.7%        31.4%  9.5%   37.9%
   1200,400 2000,1200           16.2% 34.4%   40.6%         21.9% 20.7%   36.9%        31.4%  9.6%   38.0%
   1318,400 2118,1200           15.0% 38.4%   42.5%         20.7% 24.0%   38.3%        32.2%  7.2%   37.2%
   0,621 800,1421                8.4% 60.3%   53.4%         10.7% 55.9%   53.4%        31.8%  3.6%   34.3%
   400,621 1200,1421            14.5% 42.0%   45.0%         19.7% 29.1%   41.3%        32.7%  4.8%   36.0%
   800,621 1600,1421            15.8% 36.5%   41.8%         22.9% 17.9%   35.8%        32.3%  7.6%   37.6%
   1200,621 2000,1421           14.7% 37.3%   41.3%         20.9% 22.0%   36.9%        32.3%  7.8%   37.7%
   1318,621 2118,1421           13.6% 41.2%   43.2%         19.5% 26.1%   38.7%        32.6%  6.8%   37.3%

Fill at the rules' smallest spacing would put Metal4 at 57.4% and Metal5 at 62.1% over
the die, over the global maximum of 60%. Their fill therefore keeps 1.2 um and 2.0 um
between squares. GatPoly fill keeps 1.1 um from Activ fill, which takes the room first,
so it gets only 18 squares, and GatPoly stays at the 23.3% that the cells give (minimum
15%). No layer needed more room than the layout has, so the layout was not changed.

Results
-------

========= ======= ========= =============== ================ ============== ==============
Layer     Drawn   With fill Lowest window   Highest window   Fill shapes    Kit's rule
========= ======= ========= =============== ================ ============== ==============
Activ     32.2%   36.5%     34.3%           38.0%            6,734          35% to 55%
GatPoly   23.3%   23.3%     21.2%           26.7%            18             at least 15%
Metal1    26.6%   45.0%     41.8%           49.2%            63,223         35% to 60%
Metal2    13.0%   46.5%     40.6%           53.4%            83,273         35% to 60%
Metal3    18.3%   42.4%     35.7%           53.4%            60,338         35% to 60%
Metal4    13.3%   42.2%     36.1%           48.8%            46,354         35% to 60%
Metal5    8.7%    39.0%     34.8%           43.9%            49,315         35% to 60%
TopMetal1 5.7%    48.1%     47.4%           48.3%            14,088         25% to 70%
========= ======= ========= =============== ================ ============== ==============

Windows must lie between 25% and 75% (65% on Activ). The kit's density rules then ran on
the filled GDS through sign-off's DRC with ``density = true`` (``make drc-density``,
1,391 s). The only marker is the one the block leaves to the chip:

.. code-block:: text

   CHIP rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   density run: 4 items, 3 passed
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer

TopMetal2 has no shape in the block (0%, minimum 25%, rule TM2.c), and the chip's fill must
cover it there. The same run found no marker of the main rules. Sign-off's own DRC and LVS
passed on the filled GDS (run signoff-08), which is the GDS that ``[files]`` names and
that ``make handoff`` delivers. ``make drc-density-bad`` feeds the check a report with a
Metal2 window marker and without the GDS comparison, and it names both.

Timing with the fill
--------------------

``make fill-timing`` puts the delivered fill rectangles on a copy of the layout as
grounded VSS shapes, extracts it as sign-off does and times both modes at slow and fast.
Net capacitance rose 13.6% in total (median net 9.3%, 99th percentile 51%). Worst slack in
ns:

====== ====== ====== ======== ======== ==========
Mode   Corner Check  Unfilled Grounded Change (ps)
====== ====== ====== ======== ======== ==========
func   slow   setup  +0.822   +0.383   -439
func   slow   hold   +0.291   +0.297   +6
func   fast   setup  +2.611   +2.548   -63
func   fast   hold   +0.106   +0.093   -13
shift  slow   setup  +1.151   +0.814   -336
shift  fast   setup  +3.414   +3.276   -138
shift  fast   hold   +0.106   +0.093   -13
====== ====== ====== ======== ======== ==========

The first run of ``make fill-timing`` started its two extractions in the background and
did not wait for them, because the shell's job list is empty inside a command
substitution. Its timing read complete SPEF files only because each timing session loads
its libraries first. The target now waits on the process ids, starts from an empty folder
and checks every SPEF, and its second run gave the same figures to the last digit.

Every slack stays above zero, and the summary check passes (``FILL TIMING PASSED: 8 worst
slacks of the grounded layout at or above zero``). ``make fill-timing-bad`` gives it a
summary with a setup miss and a lost figure, and it names both.

The largest losses are on the memory-test nets. They are long, and they are driven by the
SRAMs' outputs or by small inverters: ``A_BIST_BM[48]`` of the correlator's history SRAM
loses 912 ps at slow, and the new worst func path ends at ``u_bist.bist_dout[47]``, an SRAM
output, which loses 553 ps (+0.936 to +0.383 ns). The worst shift path stays the 5 ns bound
from the memory-test enable to ``A_BIST_EN`` and loses 336 ps. Fill at 0.42 um on both
sides of a wire on every layer costs far more than fill-01's sparse raster (+4.8% of
capacitance), and the memory-test nets carry the most wire per unit of drive.

The kit's extra rules, which hold the fill's minimum width and its spacing to other fill
(M1Fil.a1, MFil.b, AFil.a1, AFil.b, GFil.b, GFil.c, TM1Fil.a, TM1Fil.b), are left out of
sign-off on a block of this size. ``make drc-extra`` ran them on the same filled GDS (run decks-03)
(its hash equal to signoff-08's) apart, on two cores in 8,375 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8375 s
   deck pass ran 862 KLayout rules; markers in build/decks/extra/drc

Not checked
-----------

* Floating fill, which is what the GDS holds, because the extractor does not see fill
  objects. Grounded fill bounds it from above.
* The views and the port budgets are of the unfilled layout, as sign-off times it.
* Fill over the SRAMs on Metal5 and TopMetal1 couples to the SRAMs' own wiring, which
  their Liberty files do not model.
