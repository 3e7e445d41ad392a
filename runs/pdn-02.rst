pdn-02: Metal5 straps between the rails (taken)
================================================

The specification puts the grid on Metal5 and TopMetal1. This run adds horizontal Metal5
straps over the standard-cell rows, 1.0 um wide, one of each net every 20 rows (75.6 um),
each in the middle of a row between a VDD and a VSS rail and joined to the TopMetal1
straps only. It meets every target of the grid item and is the flow's grid from commit
0a630eb.

Why pdn-01 stopped
------------------

Metal5 runs along the Metal1 rails. We rebuilt the grid of pdn-01 on the floorplan of
place-07 in scratch sessions and changed one thing at a time (excerpts in
``tools/logs/pdn-02.txt``):

- As in pdn-01 (1.8 um straps centred on rails of their own net, Metal5 joined to
  TopMetal1 only), the generator reports the same 52 channels and stops.
- With a Metal1 to Metal5 connect added, it passes. Its report of the vias that it could
  not place names 28 stacks for every strap (11 where the quad SRAMs cut the row), all on
  the one rail under the strap, and none on any other rail.
- With the straps moved to the middle of a row, it passes with no channel, and the
  rails keep every stack (3,948 on VDD and 3,966 on VSS, as many as without the straps).

A strap therefore does not block the rails beside it. The generator drops the stacks of
the rail under a strap of its own net, and without a Metal1 to Metal5 connect that rail
is cut off. It reports the cut-off rail as a channel that reaches to the nearest rails of
the same net that are still fed, two rows below and two rows above, so every channel is
2 x 7.56 + 0.44 = 15.56 um tall. The pdn-01 record read this band as rails that had lost
their stacks.

Sizing
------

The rows draw about 66 mA from VDD (79.8 mW of the 94.4 mW in this run's sign-off power
are cells, at 1.2 V), which is 17 uA for each of the 3,948 VDD stacks. Every rail reaches
TopMetal1 through its own stacks, and the TopMetal1 straps of a net are pins that the
chip holds at one potential (sign-off feeds all 28 of each net). A strap between rails
only carries what flows from one TopMetal1 strap to the next where the rows draw unevenly.
Even the whole 66 mA would need only 33 um of Metal5 across the block at its 2 mA/um, so
current sets neither width nor pitch here:

- The width is the TopVia1 landing (0.42 um cut and 0.1 um enclosure, 0.62 um), rounded
  up to 1.0 um. A stack's landing reaches 0.31 um from its rail's centre, so up to
  2.68 um fits between the landings with 0.24 um spacing.
- The pitch keeps one strap of each net every 20 rows, which makes square cells with the
  TopMetal1 straps. It costs 3.3% of Metal5's routing resources and none of Metal2 to
  Metal4.

Results
-------

The place-07 figures come from ``make place`` rebuilt on this branch before the change,
which gave exactly place-07's report. The routed figures on the left are those of
route-01 and signoff-02.

================================================ ============================== =================================
Figure                                           place-07, route-01, signoff-02 pdn-02
================================================ ============================== =================================
Metal5 straps over the rows                      none                           37 rows, 55.4 mm
Grid generator                                   passes, 17 stacks not placed   passes, the same 17
check_power_grid, floorplan and placement        connected                      connected
Metal2, Metal3, Metal4 resources at global route 654,943, 788,257, 654,823      the same
Metal5 resources at global route                 937,471                        906,451 (-3.3%)
Overflow, combiner region / total                0 / 154                        0 / 82
Setup WNS / TNS at placement, slow (ns)          +0.761 / 0                     +0.746 / 0
Cells at placement                               47,143                         47,119
Router violations, antenna violations            0, 0                           0, 0
After the ECO, setup slow, hold slow / fast (ns) +0.013, +0.181 / +0.072        +0.044, +0.115 / +0.055
Static drop, sign-off, VDD / VSS                 0.30% on the worst rail        0.37% (4.46 mV) / 0.23% (2.81 mV)
Drop estimate at placement, VDD / VSS            2.48% / 2.58%                  2.20% / 2.39%
Sign-off setup / hold slack (ns)                 +0.665 / +0.087                +0.409 / +0.092
Sign-off grid, power, routing, DRC, LVS          pass                           pass
Sign-off electrical                              pass                           one pin over (301.1 fF of 300)
Power, test=workload, typical                    94.7 mW                        94.4 mW
================================================ ============================== =================================

The 17 stacks that the generator can't place lie on the channelizer history SRAM's east
halo, with or without the core straps (``build/floorplan/grid_failed_vias.rpt``, which the
floorplan now writes). The routing resources come from ``global_route -verbose`` without
layer adjustments on each placed database. The overflow left over is vertical, in the
lower quad row's channel (80 of 82), as before.

The static drop is sign-off's (``signoff run signoff/bdet.toml --only grid,power,ir``),
static with ideal supplies on the 28 TopMetal1 pin shapes of each rail. Its worst points
are clock buffers (clkbuf_7_79__f_clk for VDD). The drop estimate is
``analyze_power_grid -source_type FULL`` at the slow corner after global route, with the
timer's default activity, which drives the channelizer's XOR trees at up to 86 uW a cell.
It only compares grids. Its worst point, in the channelizer rows between two TopMetal1
straps, is not on a strap's rail.

The sign-off setup slack falls from +0.665 to +0.409 ns, on the reset paths from
u_reset_sync to the read-data registers of the fourth partial-magnitude SRAM. It still
meets, but it moves by more than the 2% of the period that sign-off's record check allows,
so runs/signoff.csv needs a new record with the next whole sign-off.

Failed or not checked
---------------------

- Sign-off electrical fails on one net. rebuffer9789 (sg13g2_buf_1) drives net9789 from
  the combiner region's lower edge to the BIST logic with 301.1 fF against the 300 fF
  limit. The flow's extraction gives that net 0.27 pF, about 10% under sign-off's, so the
  ECO's repair_design doesn't see it. With ``repair_design -cap_margin 15`` in the ECO
  stage, tried here and not committed, electrical passes and setup reads +0.440 ns. The
  ECO stage is not changed by this run.
- ``make equivalence`` proves the placed netlist equal to the RTL, ``make check-floorplan``
  passes and ``make check-floorplan-bad`` fails as it should.
- Not run: the whole sign-off and its record check, sign-off's bench, equivalence,
  antenna and timing checks other than slack and electrical, the kit's extra and density
  DRC rules, and the early sign-off.
