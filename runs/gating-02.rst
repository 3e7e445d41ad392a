gating-02: the gated layout closed
==================================

Run gating-01 took the gated RTL through the flow and left two faults undiagnosed: the
combiner region overflowed at placement (155 tracks, 2,478 in all), and setup at slow was
-2.054 ns after routing and -3.793 ns after the ECO. This run found the causes, fixed them
in the floorplan, the RTL and the placement and tree stages, and built the layout that
sign-off then judged. Its trial builds used the flow of each commit below on main, with
the RTL of commit b0812e3.

Causes
------

* **The outline moved.** The floorplan sized the combiner band from the combiner's cell
  area, so the smaller netlist brought the upper quad row down 7.56 um, and the pin
  placer spread the ports by the new netlist, so 394 of the 440 pins left their places.
  Both change the abstract that the chip has integrated, and gating-01 did not check them.
* **The BIST unit's buses crossed the quad twice.** Global routes of the placement showed
  448 nets through the lower channel between the quad SRAMs and 349 through the upper
  one. Over a third were the BIST unit's data, mask and address buses, which go from its
  registers by the south pins to all eight SRAMs, north ones included, and the read data
  of the four store SRAMs on their way back. Each channel is 120 um wide and holds about
  300 tracks after the layer adjustments.
* **The reset tree kept its first shape.** Timing-driven global placement buffers the reset
  net (8,540 loads) while the cells still lie in a heap, and the tree keeps that shape. Its
  branches crossed the channels about 150 times each. At routing the noise check flagged
  the nets ahead of reset pins that switching neighbours could flip (465 in gating-01, 2
  in release 1.3) and cut them into chains. On a trial build with the fixes above, the
  repairs at routing and in the ECO grew the tree from 1,460 to 4,407 buffers and 59
  levels. The worst recovery path ran 7.9 mm through the channels, north and south twice,
  and the ECO ended at -1.990 ns:

  .. code-block:: text

     Startpoint: u_reset_sync.stages[1]$_DFF_PN0_
     Endpoint: u_combiner.g_window[5].g_body.body[69]$_DFF_PP0_ (recovery check)
       10.648   data arrival time (52 buffers)
       -1.990   slack (VIOLATED)

* **Gated branches were not balanced.** The tree builder left small banks behind a gate up
  to 0.129 ns early against the free registers at slow, where the plan aims at 0.05 ns.

Fixes
-----

* The band keeps release 1.3's 91 rows, pins are placed from a table generated from
  release 1.3's abstract, and the placement check holds every SRAM and pin to those places
  (commit 2611f6b). Its bad input moves an SRAM two rows and a pin to the wrong edge, and
  both are reported.
* The BIST unit has an inclusive region west of the band (commit 9ac7163), and the
  magnitude store chooses among its four SRAMs for the read-back in a module that keeps
  its border in synthesis (commit b0812e3), so that one 48-bit bus leaves the band.
* Placement takes the reset tree's buffers out and builds it again from the loads' places,
  zone by zone, with dont-touch buffers (commit 49ca3a4). Left to repair_design, the bare
  net became a tree 26 buffers deep.
* The placer aims its routability at 80% of the capacity (commit 4b0be7e), because over
  three draws of its seed the default left overflow in the region once:

  ============== ======== ======== ========
  Target         Seed 1   Seed 2   Seed 3
  ============== ======== ======== ========
  1.0 (default)  6 / 60   0 / 33   0 / 46
  0.8            0 / 23   0 / 30   0 / 19
  ============== ======== ======== ========

  Each entry is the overflow in the combiner region and in all, in tracks.
* The tree stage moves a late branch's gate one level up the tree and puts delay buffers
  ahead of early branches' gates (commit 860e5d8): 1 gate moved, 37 buffers.

The first sign-off run on this layout then failed three checks, whose fixes went in before
the release's layout was built:

* Twelve store SRAM read data pins drove up to 105 fF against their limit of 64 fF. Their
  buffers, which are not in the combiner's group, had been placed beyond the SRAM row, and
  the wires went round it. Placement now puts such buffers beside their pin on the band's
  side (commit 37e9793, 20 buffers moved).
* One BIST address pin of a store SRAM broke the antenna rule on Metal2 (ratio 287 against
  200). The SRAM's LEF declares its gate area on Metal3, so the router's own check did not
  count Metal2. Every SRAM input whose driver lies over 200 um away now gets a diode beside
  the pin before global routing (commit 23bdba7).
* A repair took the buffer off ``rst_n``, and a gate that climbed the tree landed on a net
  that then drove 10 loads against the fanout limit of 8. The reset ports' buffers are
  now dont-touch, and a gate climbs only onto a net with room (commit f10b34d).

Results
-------

The gating-02 column is the release's layout, built by the flow of commit f156a85 (the
build of run signoff-12). The routing and ECO figures are the flow's own, on openroad's
extraction of each stage's DEF, in functional mode.

======================================== ================= ================= =================
Figure                                   release 1.3       gating-01         gating-02
======================================== ================= ================= =================
Synthesized cells                        40,416            33,650            33,787
Clock gate cells                         8                 95                94
Placed cells after placement             47,051            40,950            40,973
Overflow at placement, region / all      0 / 45            155 / 2,478       0 / 19
Setup at placement, slow                 +0.305 ns         +0.100 ns         +0.189 ns
Reset tree buffers / levels, placement   1,502 / 27        1,794 / 29        1,539 / 13
Reset tree buffers / levels, after ECO   1,950 / 31        (not kept)        1,601 / 13
Worst gated branch offset                (not built)       -0.051 ns         +0.060 ns
Setup / hold after the tree stage        (not kept)        +0.990 / +0.101   +0.936 / +0.100
Overflow at routing (tracks)             1,204             5,742             54
Noise flags at routing (reset nets)      2                 465               4
Setup at slow after routing              (sign-off)        -2.054 ns         +0.846 ns
Setup / hold after the ECO               +0.822 / +0.106   -3.793 / (n/a)    +0.846 / +0.094
Cells new or resized in the ECO          12                (not kept)        32
======================================== ================= ================= =================

Setup at placement is read with ideal clocks and lies on a store SRAM's read path, which
the tree stage's SRAM clock advance covers. The tree stage of the release moved 2 gates
up and put in 3 delay buffers, and the routing stage 595 SRAM input diodes.

Not checked in this record: the sign-off, the fill, the views and the power of this
layout, which the record of its sign-off run gives.
