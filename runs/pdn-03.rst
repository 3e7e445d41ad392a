pdn-03: Metal5 straps on rails of their own net, with Metal1 to Metal5 vias by pitch (not taken)
=================================================================================================

This run puts the core Metal5 straps back on rails of their own net, as pdn-01 did, and
gives the generator the Metal1 to Metal5 connect that pdn-01 lacked (see pdn-02 for why
the rail under a strap is otherwise cut off). A plain connect makes one via along the
whole overlap, a bar of Metal2 to Metal4 over the full width of the core that no vertical
signal can cross. The via is therefore split into single cuts at a pitch, so that Metal2
to Metal4 keep their tracks between the cuts. It was judged at the floorplan and at
global route and failed on the combiner region's overflow.

Grid
----

The straps are 1.0 um wide, one of each net every 20 rows, on the VDD rail 5 rows above
the core's edge and on the VSS rail 9 rows higher. The change against pdn-02 was:

.. code-block:: tcl

   set core_strap_offset 18.9                  ;# on the VDD rail 5 rows up
   set core_strap_gap 34.02                    ;# VSS strap on the VSS rail 9 rows higher
   set core_via_pitch 15.12

   add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
       -offset $core_strap_offset -spacing [expr {$core_strap_gap - $core_strap_width}] -starts_with POWER
   add_pdn_connect -grid core -layers {Metal1 Metal5} \
       -split_cuts [list Metal2 $core_via_pitch Metal3 $core_via_pitch Metal4 $core_via_pitch]

The via pitch follows from the current. The rail under a strap loses its stacks to
TopMetal1, 5 cuts of 20 ohm on each level (16 ohm from Metal1 to Metal5), and is fed
through the strap instead. A single-cut stack from Metal1 to Metal5 is 80 ohm. To feed
that rail as well as its neighbours, which get one 16 ohm stack every 75.6 um, it needs a
single-cut stack every 75.6 x 16 / 80 = 15.12 um. The strap itself carries only its
rail's 17 uA per 75.6 um, so its width is set by the rules: under the 1.4 um at which
Metal5 asks for two cuts in a via, and wide enough for the TopVia1 landing.

Results
-------

The generator passes. It drops 797 stacks, all on the rails under the straps, and places
about 3,900 single-cut stacks along 60 mm of strap. Global route then loses 0.66% of the
Metal2 and Metal4 resources, about one track at each cut, and the overflow grows from 82
to 1,404, with 57 over the combiner region.

============================================== ================= =================
Figure                                         pdn-02            pdn-03
============================================== ================= =================
Metal5 straps over the rows                    37 rows, between  37 rows, on rails
Stacks dropped by the generator                17                814
Metal1 resources at global route               247,436           244,960 (-1.0%)
Metal2 resources at global route               654,943           650,621 (-0.66%)
Metal3 resources at global route               788,257           784,926 (-0.42%)
Metal4 resources at global route               654,823           650,501 (-0.66%)
Metal5 resources at global route               906,451           915,259
Overflow, combiner region (edges)              0 (0)             57 (27)
Overflow, total (edges)                        82 (78)           1,404 (589)
Setup WNS / TNS at placement, slow (ns)        +0.746 / 0        +0.790 / 0
Hold WNS at placement, slow / fast (ns)        -0.515 / -0.217   -0.489 / -0.208
Cells at placement                             47,119            47,724
Drop estimate at placement, VDD / VSS          2.20% / 2.39%     2.38% / 2.36%
============================================== ================= =================

Nearly all of the overflow (1,399 of 1,404) lies between x = 1,200 and 1,400 um, where
the quad channels carry the BIST and read-data buses across both quad rows. The vertical
tracks there are already short in pdn-02 (80 of its 82), and each strap row across the
channel now takes one track of Metal2 and of Metal4 at every cut. The combiner region's 27 edges sit
on its lower and upper edges (y = 540 and 878 um) where the buses leave the channels.
The drop estimate is the same ``analyze_power_grid`` estimate as in pdn-02, with the
timer's default activity. Its worst point is not on a strap's rail, so the extra feed of
one rail in nine changes little.

Not run: the clock tree, routing and sign-off, since the run failed at global route. The
grid of pdn-02 stays the flow's grid. Log excerpts are in ``tools/logs/pdn-03.txt``.
