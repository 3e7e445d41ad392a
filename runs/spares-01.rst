spares-01: the base of release 1.6 with its spare clusters
==========================================================

Release 1.6 puts spare clusters into the base layers (specification, section Spare cells)
on release 1.5's RTL, outline, pins and SRAM places. The placement stage inserts them after
global placement, and every later stage runs as before. Four builds from the placement led
to the layout of release 1.6; each finding below changed the flow before the next.

Builds
------

``make eco THREADS=8`` from the placement, each in a build folder of its own.

#. Interim grid (commit of the first spare stage, sites moved at most 40 um): 112
   clusters, 1,904 spares. ``flow/spare_reach.py`` found polyphase cells along the pin edge
   of the channelizer history at 173 um from a cluster, beyond the unit's reach of 171 um,
   because the grid points over that SRAM were dropped. A cluster in the memory-test
   unit's region also lost its cells to the region's edge, 233 um away, since the legalizer
   keeps other cells out of it. Sites now move up to 80 um, and a cluster inside a region
   joins its group. This interim layout also served to try the metal ECO stage.
#. Plan after review (three rows of the band's own, five ``axil_clk`` clusters, two delay
   cells and two diodes, a tie-high): the placement's repair sized a spare flop up to
   ``sg13g2_sdfrbp_2``, so one cluster was no longer complete. The spare flops are now
   ``dont_touch`` but for the tree builder's run.
#. The tie cells and their nets shared names, which sign-off's netlist reader refused
   (``equiv``, ``rtl``, ``structure`` and ``crossings`` ended in errors), and the spare flops'
   clock branches, each kept 2.0 um from Metal2 fill, left Metal2 at 34.8% against the
   kit's 35% minimum:

   .. code-block:: text

      layer        drawn    room   limit  filled  target  minimum  maximum
      Metal2       13.4%   30.5%   35.4%   34.8%   37.0%      35%      60%

   A trial of the Metal2 fill job on that layout gave 36.2% with 1.2 um from clock wires
   and 35.9% with 0.42 um from memory-test wires; the flow keeps the clock gap at 1.2 um,
   as on Metal3. Tie nets are now named ``spare_<cluster>_low_<n>``.
#. Sign-off's timing checks on the next ECO layout passed but for ``parasitics``: one tie
   net, ``spare_04_08_low_1``, extracted with its driver's node cut off from the rest,
   although routing and DRC found it whole. The ECO stage now extracts its DEF as sign-off
   does, routes every net whose resistors leave a pin apart again, and repeats the check
   (``flow/open_nets.tcl``). It routed that net again once and found none after it:

   .. code-block:: text

      open extraction, round 1: 1 nets
      open extraction: routing spare_04_08_low_1 again
      open extraction, round 2: 0 nets

Layout of release 1.6
---------------------

.. code-block:: text

   SPARES 126 clusters (5 on axil_clk), 3150 cells with ties, 45266 um2
   SCAN chain lengths 1375 1375 1375 1376 1375 1375 1376 69
   scan netlist utilization 48.02% (1408947 um2)
   spares 3150 cells with ties, 45266 um2, 1.54% of the core
   FLOORPLAN CHECK PASSED
   126 complete clusters of 126, 20 spares each
   SPARE REACH PASSED

========================================== ================== ==================
Figure                                     release 1.5        spares-01
========================================== ================== ==================
Spares and ties                            none               2,520 and 630
Spare area, share of the core              none               45,266 um2, 1.54%
Scan netlist utilization (bound 48.5%)     48.02%             48.02%
Placed cells                               42,372             45,844
Utilization at placement                   50.3%              52.0%
Overflow at placement, region / all        0 / 23             0 / 22
Setup at placement, slow, ideal clocks     +0.199 ns          +0.617 ns
Chain lengths                              1,340 or 1,341, 59 1,375 or 1,376, 69
Metal2 fill, global                        35.3%              36.2%
========================================== ================== ==================

The release 1.5 column is run signoff-17. Every unit's farthest cell lies within its
reach (specification, section Spare cells): the combiner's at 127 um against 159 um, the
polyphase filter's at 150 um against 171 um. The table there is written by ``make
spare-reach SPARE_DEF=build/eco/bdet.def SPARE_TABLE=doc/spare_reach.rst`` on this layout.
Timing, power and the fill's limits on it are in run signoff-19.

Not checked here: the spares' function (none until an ECO uses them), and a change that
uses more than one cluster's delay cells or diodes.
