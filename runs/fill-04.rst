fill-04: a fill designed for its cost to the block's nets
==========================================================

The fill of run fill-02 kept the kit's 0.42 um from every wire and filled all the room it
found, so Metal1 to Metal5 reached 39.0 to 46.5% against a minimum of 35%. Timed as
grounded metal it added 13.6% to the total net capacitance, 20.2% to the clock nets',
and took 439 ps from the worst func setup and 336 ps from the worst shift setup at slow.
We measured what a fill shape costs a neighbouring net on this layout, derived gaps and
density targets from that, and drew the fill again. Attempts a to c were drawn on the
layout of release 1.2 (the ECO stage of signoff-08), and the delivered attempt c2 on the
layout of release 1.3 (signoff-10).

Measurement
-----------

``make fill-cost`` (``flow/fill_cost.py`` and ``flow/fill_cost.tcl``) draws 34 trial
fills, each on one layer, cuts them into the usual 5 um squares and puts them on the
routed DEF as VSS wires. OpenROAD's extractor then runs with the kit's rules file, model
index 0 and the LEF's cut resistances, as in sign-off, and each trial is compared with
the unfilled extraction net by net. Beside trials fill the room at one gap from every
shape of the layer and keep 0.3 um off the wires above and below, so only the side
coupling counts. Above and below trials lay strips over the wires of the next layer,
2.0 um from wires of their own. Capacitance is before the corner scale.

.. code-block:: text

   trial                  fill      density   run mm cover mm added pF   fF/um   total   clock memtest   other
   beside_Metal2_0.42     Metal2      17.1%    117.9      0.0     2.85  0.0242  +0.50%  +1.03%  +0.42%  +0.51%
   beside_Metal2_1.20     Metal2      12.0%     53.0      0.0     0.49  0.0093  +0.09%  +0.15%  +0.11%  +0.07%
   beside_Metal3_0.42     Metal3      15.7%    146.8      0.0     5.05  0.0344  +0.89%  +1.29%  +0.57%  +1.02%
   beside_Metal3_0.80     Metal3      12.8%     87.9      0.0     1.37  0.0155  +0.24%  +0.35%  +0.18%  +0.26%
   beside_Metal3_1.20     Metal3      10.8%     51.2      0.0     0.44  0.0087  +0.08%  +0.11%  +0.07%  +0.08%
   beside_Metal3_2.00     Metal3       8.4%     21.1      0.0     0.08  0.0040  +0.01%  +0.01%  +0.02%  +0.01%
   beside_Metal5_0.42     Metal5      44.0%    206.0      0.0    10.67  0.0518  +1.87%  +1.38%  +2.12%  +1.78%
   beside_Metal5_2.00     Metal5      28.5%     48.9      0.0     1.55  0.0316  +0.27%  +0.51%  +0.09%  +0.35%
   above_Metal3           Metal4       9.8%      0.0    345.9     9.80  0.0283  +1.72%  +2.39%  +1.28%  +1.90%
   above_Metal4           Metal5       3.8%      0.0    121.1     3.83  0.0316  +0.67%  +1.76%  +0.97%  +0.45%
   above_Metal5           TopMetal1   14.1%      0.0    440.8     9.69  0.0220  +1.70%  +0.93%  +2.45%  +1.38%
   below_Metal5           Metal4       3.8%      0.0    118.0     4.25  0.0360  +0.75%  +0.65%  +0.98%  +0.63%

   unfilled: clock 24.2 pF, memory-test 182.0 pF, other 363.1 pF

``build/fill_cost/cost.rpt`` has all 34 trials. The cost per um of wire by gap and
layer is tabled in the specification (section Floorplan). In short, fill beside a wire at
0.42 um costs 0.024 to 0.057 fF per um of wire edge, a fifth to a half of an average
wire's 0.128 fF per um. At 1.2 um it costs three to four times less on Metal1 to Metal3,
and little falls beyond 2.0 um. Fill over or under a wire costs 0.018 to 0.036 fF per um.
Fill over a Metal3 wire raised the clock nets 1.3 times as much as the others, because
the clock nets run long on Metal3 and Metal4.

Room
----

The wide gaps take room that Metal3 can hardly spare. Metal3 has 18.3% of its own, and
fill at 0.42 um from every shape brings it to 42.4% at most. Measured with the fill's own
cut (a side measurement during this run, not kept as a script), a 2.0 um gap and a 1.0 um
keep-off above and below the clock wires take 3.4 points of Metal3 fill, a 1.2 um gap
beside the memory-test wires another 1.6, and keeping off their footprint on Metal2 and
Metal4 another 3.6, which would leave Metal3 at 33.8%. The memory-test nets have 1,328 mm
of wire against 2,889 mm for all other signal nets, so the keep-off above and below them
is limited to Metal5 and TopMetal1 fill, where the room is ample.

Attempts
--------

``flow/fill.py`` now reads the routed DEF beside the unfilled GDS and sorts the nets
into clock nets (1,551, marked USE CLOCK), memory-test nets (3,319) and the others. For
each 100 um tile it takes the widest signal gap of 2.0, 1.2, 0.8 and 0.42 um whose room
reaches the target, and within the tile it keeps the pieces of least cost until the
target is met. Attempt a filled each tile to 38% (TopMetal1 30%). Attempt b fills the
tiles above the target where others are short of room, until the layer as a whole meets
it. Attempt c2, the delivered fill, adds two keep-offs on the upper layers to attempt b
(section Attempt c2 delivered), and its gaps and targets are those of the specification.

============================== ===================== ===================== ======================
Setting                        Attempt a             Attempt b             Attempt c2 (delivered)
============================== ===================== ===================== ======================
Tile target                    38%, TopMetal1 30%,   37%, TopMetal1 28%,   37%, TopMetal1 28%,
                               each tile on its own  per layer             per layer
Clock wires, beside            1.2 um                2.0 um, Metal3 1.2 um 2.0 um, Metal3 1.2 um
Clock wires, above and below   1.0 um                1.5 um, Metal3 fill   1.5 um, Metal3 fill
                                                     1.0 um                1.0 um
Clock wires, every lower layer none                  none                  1.5 um on Metal4,
                                                                           Metal5 and TopMetal1
                                                                           fill
Memory-test wires, beside      1.2 um                1.2 um                1.2 um
Memory-test, above and below   0.5 um on Metal4,     0.5 um on Metal5 and  0.5 um on Metal4,
                               Metal5 and TopMetal1  TopMetal1 fill        Metal5 and TopMetal1
                               fill                                        fill
============================== ===================== ===================== ======================

The GDS of attempt b was drawn by the fill stage of commit 6c443be. Commit 18c7552 changes
only the comments of ``flow/fill.py`` and drops an unused argument, so ``make eco`` at that
commit gives the same fill. From commit 3349e51 on, it gives the fill of attempt c2.

Attempt a failed the density rules: each tile stopped at 38%, but tiles short of room
stayed under it and nothing made up for them, so Metal3 reached only 33.7% and Metal4
33.1%. Its capacitance rose 7.07% in total and 4.00% on the clock nets. Attempt b fills
the roomier tiles up to 55% where needed (tile targets of 39.5% on Metal4 and 41.1% on
Metal5). Metal2 and Metal3 then take nearly all their room at 0.42 um in most tiles
(268 of 315 and 283 of 330 tiles that needed fill), and the wider clock gaps took Metal2 to 36.3%, under
its target but over the rule.

Results
-------

Density from ``build/eco/fill.rpt``, with the fill of run fill-02 for comparison (% of
the die, and the lowest 800 um window):

========= ======= ============== ============== ============== ============== ==========
Layer     Drawn   fill-02        Attempt a      Attempt b      Attempt c2     Kit's rule
========= ======= ============== ============== ============== ============== ==========
Metal1    26.6%   45.0%, 41.8%   37.9%, 37.5%   37.0%, 36.7%   37.0%, 36.7%   35%, 25%
Metal2    13.0%   46.5%, 40.6%   35.2%, 32.6%   36.3%, 30.9%   36.3%, 30.9%   35%, 25%
Metal3    18.3%   42.4%, 35.7%   33.7%, 30.3%   36.7%, 30.9%   36.7%, 30.9%   35%, 25%
Metal4    13.3%   42.2%, 36.1%   33.1%, 27.4%   37.1%, 32.7%   35.7%, 26.3%   35%, 25%
Metal5    8.7%    39.0%, 34.8%   35.1%, 32.3%   37.1%, 33.4%   37.1%, 31.2%   35%, 25%
TopMetal1 5.7%    48.1%, 47.4%   27.3%, 23.9%   28.3%, 24.6%   27.1%, 20.5%   25%
Activ     32.2%   36.5%, 34.3%   36.5%, 34.3%   36.5%, 34.3%   36.5%, 34.3%   35%, 25%
GatPoly   23.3%   23.3%, 21.2%   23.3%, 21.2%   23.3%, 21.2%   23.3%, 21.2%   15%
========= ======= ============== ============== ============== ============== ==========

``make fill-timing`` on each attempt, grounded fill against the unfilled layout
(``flow/fill_compare.py caps``, now by net class):

============================== ============ ============ ============ =========
Capacitance increase           fill-02      Attempt a    Attempt b    Limit
============================== ============ ============ ============ =========
Total (569.3 pF unfilled)      +13.61%      +7.07%       +8.23%       8%
Clock nets (24.2 pF)           +20.20%      +4.00%       +3.40%       3%
Memory-test nets (182.0 pF)    +13.54%      +3.60%       +5.67%
Other nets (363.1 pF)          +13.20%      +9.01%       +9.83%
Median net                     +9.29%       +5.16%       +5.86%
99th percentile                +51.00%      +38.70%      +40.24%
============================== ============ ============ ============ =========

Worst slack in ns (unfilled, then grounded):

====== ====== ====== ======== ======== ======== ========
Mode   Corner Check  Unfilled fill-02  Attempt  Attempt
                                       a        b
====== ====== ====== ======== ======== ======== ========
func   slow   setup  +0.822   +0.383   +0.692   +0.687
func   slow   hold   +0.291   +0.297   +0.298   +0.297
func   fast   setup  +2.611   +2.548   +2.588   +2.577
func   fast   hold   +0.106   +0.093   +0.109   +0.109
shift  slow   setup  +1.151   +0.814   +1.074   +1.018
shift  fast   setup  +3.414   +3.276   +3.381   +3.358
shift  fast   hold   +0.106   +0.093   +0.109   +0.109
====== ====== ====== ======== ======== ======== ========

.. code-block:: text

   func slow_1p08V_125C worst setup +0.8223 -> +0.6865 ns, loss 135.8 ps
   shift slow_1p08V_125C worst setup +1.1505 -> +1.0182 ns, loss 132.3 ps
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   FAIL total capacitance rises +8.23%, more than 8%
   FAIL clock nets' capacitance rises +3.40%, more than 3%

With attempt b the worst func path ends at ``u_bist.bist_dout[47]`` again (+0.936 to
+0.687 ns, 249 ps lost), behind the memory-test read-back multiplexer, and the worst shift
path stays the 5 ns bound to ``A_BIST_EN`` (132 ps lost). In attempt a, whose Metal4 fill
kept off the memory-test wires below and above, the worst func path was the polyphase
product (``u_polyphase.product_q[26]``, 132 ps lost). The largest single losses are now
on the functional SRAM address nets (``A_ADDR[5]`` of the fourth magnitude SRAM, 475 ps,
from +2.705 ns). Hold gains 3 ps at fast. Every slack stays positive and the setup losses
meet the limit of 150 ps in both modes.

To see where the cost of attempt b lies, its fill shapes were split by layer and each
layer extracted alone with ``flow/fill_cost.tcl`` (capacitance increase against the
unfilled layout; the layers add up to a little more than the whole, 8.65% against 8.23%,
since fill on one layer shields another):

========= ======= ======= =========== =======
Fill      Total   Clock   Memory-test Other
========= ======= ======= =========== =======
Metal1    +0.44%  +0.25%  +0.44%      +0.46%
Metal2    +1.70%  +0.29%  +1.14%      +2.07%
Metal3    +1.98%  +0.69%  +1.02%      +2.54%
Metal4    +2.70%  +0.77%  +2.02%      +3.17%
Metal5    +1.27%  +0.71%  +0.44%      +1.72%
TopMetal1 +0.56%  +0.52%  +0.43%      +0.64%
========= ======= ======= =========== =======

Metal4 fill costs the most, because it lies between the two dense signal layers Metal3
and Metal5, and Metal3 to TopMetal1 fill each still add 0.5 to 0.8% to the clock nets,
although it keeps off the clock wires beside it and on the next layers. That part comes
from clock wires two or more layers away.

Attempt b misses both capacitance limits, by 0.23 points in total and 0.40 points on the
clock nets. At the 37% target Metal2 and Metal3 take nearly all the room they have, so
the cost ranking has no pieces to leave out there. The clock nets' remaining increase
comes from fill two or more layers away, which the keep-offs of attempt b do not cover.

Attempt c took both findings into Metal4, Metal5 and TopMetal1, the layers with room to
spare, and left the other layers as in attempt b. Their fill keeps 1.5 um off the clock
wires of every layer below it, and Metal4 fill also keeps 0.5 um off the memory-test
wires above and below. It was drawn with a copy of ``flow/fill.py`` for those three
layers only, joined to attempt b's other layers, and extracted and timed with
``flow/fill_timing.tcl`` in a folder of its own (``FILL_WORK``). Keeping off the lower
clock wires alone (c1) gave +8.11% in total and +2.68% on the clock nets. With the
memory-test keep-off on Metal4 as well (c2) the capacitance limits are met:

.. code-block:: text

   by class              nets    before pF   after pF   increase
     clock                1548     24.211     24.856    +2.66%
     memory-test          3319    182.004    188.727    +3.69%
     other               46737    363.057    397.643    +9.53%
   FILL CAPACITANCE PASSED: total +7.37%, clock nets +2.66%
   func slow_1p08V_125C worst setup +0.8223 -> +0.6886 ns, loss 133.7 ps
   shift slow_1p08V_125C worst setup +1.1505 -> +1.0716 ns, loss 78.9 ps

Every slack of c2 stays positive (hold +0.110 ns at fast). Its cost is Metal4's density
margin: Metal4 comes to 35.7% with its lowest window at 26.3%, 0.7 and 1.3 points over the
rules, and TopMetal1 to 27.1%.

Attempt c2 delivered
--------------------

Attempt c2 meets every limit that attempt b misses, and its density stays over the rules,
so it became the fill: ``flow/fill.py`` gained the two keep-offs (commit 3349e51), and
``make signoff`` built it through the fill stage on the layout of run rc-02, whose ECO
differs from release 1.2's in 12 cells (run signoff-10). The fill stage took 1,436 s on
eight processes. Its figures match the trial's:

.. code-block:: text

   Metal4       13.3%   31.8%   37.3%   35.7%   37.0%      35%      60%
   TopMetal1     5.7%   46.6%   27.1%   27.1%   28.0%      25%      70%
   total capacitance    569.257 pF -> 611.204 pF (+7.37%)
     clock                1548     24.210     24.856    +2.67%
     memory-test          3313    181.994    188.715    +3.69%
     other               46738    363.053    397.634    +9.53%
   FILL CAPACITANCE PASSED: total +7.37%, clock nets +2.67%
   func slow_1p08V_125C worst setup +0.8223 -> +0.6886 ns, loss 133.7 ps
   shift slow_1p08V_125C worst setup +1.1458 -> +1.0677 ns, loss 78.1 ps
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer

With the fill bounded from both sides (unfilled parasitics for early and grounded fill for
late paths) the worst setup at slow is +0.679 ns in func and +1.068 ns in shift mode, and
the worst hold at fast +0.100 ns, against +0.339 ns and +0.053 ns with fill-02's fill on
release 1.2's layout (run fill-03). The workload power at typical is 76.843 mW without and
77.317 mW with grounded fill, against 78.073 mW with fill-02's fill. Sign-off's DRC and
LVS passed on the filled GDS (run signoff-10).

Before c2, the kit's density rules ran through sign-off's DRC on the GDS of attempt b
(``make drc-density``, 779 s on four threads, 590 rules with the main rules). The only
marker is the one the block leaves to the chip:

.. code-block:: text

   CHIP rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1059.12, 710.64) in bdet
   density run: 4 items, 3 passed
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer

Sign-off's LVS passed on the same GDS (``signoff run --only lvs``, in a folder of its
own): no open, no short, 173,592 instances, 51,649 nets and 442 ports compared, and every
GDS check passed. The density run includes the main DRC rules and found no marker of
them. The full sign-off was not run on this GDS.

The new checks were seen to fail on bad inputs (``make fill-limits-bad``): an extraction
with every net 10% up fails on the total and on the clock nets, one with the clock nets
alone 5% up fails on the clock nets only, and timing summaries with 200 ps of func setup
lost and no shift figure fail on both.

Not checked
-----------

* Floating fill, which the extractor does not see. Grounded fill bounds it from above.
* Attempts a, b and c were timed on one extraction with grounded fill only. The bounded
  timing was run on the delivered fill alone (signoff-10).
* The keep-offs use each net's routed wires and via landings from the DEF. Cell pins
  inside the cells (the flops' clock pins on Metal1) are not kept off, so fill on Metal2
  can still lie over them.
