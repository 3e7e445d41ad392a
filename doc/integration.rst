Gloucester-BDET integration notes
=================================

Gloucester-BDET is the multicarrier burst detector of the gateway's receive SoC, delivered
as one flat hard macro, ``bdet``, in IHP SG13G2. It runs on ``clk`` at 137.5 MHz with its
registers on ``axil_clk`` at half that rate, takes samples on the west edge, gives reports
and serves AXI4-Lite on the east edge, and has its clocks, resets, scan and memory-test
pins on the south edge. These notes are for the chip team that places it. What is seen at
each port and register is specified in the interface specification, which these notes
do not repeat.

Every figure names the run that made it. The layout is that of release 1.7, a new layout
with 126 clusters of spare cells in the base layers (see Spare cells and metal-only
changes), inside release 1.4's outline. Its RTL differs from release 1.6's only in the
CFAR entry metric (specification, section CFAR), so the report's metric field and
MIN_METRIC are now in units of 32 of the drift sum instead of 8, and software that set
MIN_METRIC for release 1.6 must divide its value by four. Run signoff-22 is ``make
signoff`` with record on the working build of this layout, together with ``make
power-units``, ``make reset-reach`` and ``make arc-compare``, which we ran on the same
build after it. A clean clone of the release commit rebuilt the netlists, DEF, GDS and
views byte for byte and passed again (signoff-23). The views are those at commit d791c18.
The die, every pin's place, layer and size, the supply straps and the SRAM places are
those of release 1.5, and the abstract differs from release 1.6's (commit befbc8a) only in
the antenna figures of 298 pins, which describe the new routing behind each pin. The block
holds 49,636 placed cells (999,092 um\ :sup:`2` of cell area, signoff-22), the spares and
their ties included. Placement gives the BIST unit a region west of the combiner band,
builds the reset tree from the flops' places, and the routing stage puts a diode beside
every SRAM input with a distant driver. The make signoff run gave SIGNOFF PASS
(signoff-22). The views, which bound the block's fill, and their checks come from the same
build, whose views sign-off found equal to the committed ones, and the integration trial
passed on them. Views rebuilt from a later layout or fill replace these figures, and
``make handoff`` prints them again. Figures of earlier releases keep their runs, and where
a figure was not measured again for release 1.7 the text says so.

Views
-----

``make handoff`` writes every view from the signed-off layout into ``build/handoff/`` and
then runs the checks described under Checks below. ``make views`` writes the views
alone.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - file
     - contents
     - committed
   * - ``bdet.lef``
     - abstract: outline, pins, supply straps, obstructions, antenna data of every pin
     - ``views/``
   * - ``bdet_slow.lib``, ``bdet_typ.lib``, ``bdet_fast.lib``
     - timing models of the functional mode, each written with one corner loaded
     - ``views/``
   * - ``bdet_shift_slow.lib``, ``bdet_shift_typ.lib``, ``bdet_shift_fast.lib``
     - timing models of the shift mode, with arcs for ``scan_in``, ``scan_out`` and
       ``scan_en``
     - ``views/``
   * - ``bdet.v``, ``bdet_pg.v``
     - final netlist, and the same with ``VDD`` and ``VSS`` ports and cell supply pins
     - no
   * - ``bdet_slow.spef``, ``bdet_typ.spef``, ``bdet_fast.spef``
     - parasitics of the three corners without fill, as sign-off times them
     - no
   * - ``bdet_slow_fill.spef``, ``bdet_typ_fill.spef``, ``bdet_fast_fill.spef``
     - parasitics of the three corners with the block's fill as grounded metal
     - no
   * - ``bdet_func_*.sdc``, ``bdet_shift_*.sdc``
     - stand-alone constraints of each mode at each corner
     - no
   * - ``bdet.gds``
     - layout, with the kit's cells and SRAMs and the block's fill
     - no

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (SRAMs at
``fast_1p32V_m55C``). The parasitics are sign-off's extraction of the layout (OpenROAD's
extractor on the DEF with the kit's LEFs and rules), with the wire capacitance scaled by
1.12 at slow and 0.88 at fast, as sign-off scales it. The ``_fill`` files are the same
extraction of the layout with the block's fill drawn as VSS metal, scaled the same way.
Every net's total resistance and capacitance equals sign-off's at each corner in the
unfilled files and the fill timing's grounded extraction in the ``_fill`` files, and the
mean clock arrivals without fill lie within 1.8 ps of sign-off's (signoff-22). Up to
handoff-02 the views came from the router's own extraction, which read the platform's cut
resistances (a tenth of the kit's) and gave the clocks 5 to 15% less latency than
sign-off. The timing models hold the arcs without on-chip variation, so the chip's timer
derates them like any other cell. Each arc has an early and a late timing group, and the
early one carries an ``sdf_cond``.

**Fill in the views.** The GDS holds the block's fill, which floats. Sign-off's extractor
does not see it, and a floating shape adds to each net between nothing and the capacitance
that it adds when grounded. Every view that carries delays therefore bounds the fill from
both sides, with early paths on the unfilled extraction and late paths on the grounded
one:

* The timing models are written with that pair. Their late clock-to-output arcs and
  maximum clock tree paths equal those of a model written with grounded fill, and their
  early arcs and minimum clock tree paths those of a model without fill. Setup checks take
  late data against the early clock, and hold checks early data against the late clock,
  so each is at least as large as in either model alone (``make arc-compare`` at slow and
  fast, signoff-22, and handoff-05 on release 1.2). A model written with grounded fill
  alone would not bound the layout, because the fill slows the capture clock too. With
  release 1.2's fill such a model had setup checks up to 148 ps and hold checks up to
  122 ps below those of the unfilled model at slow.
* The SPEF comes as the same pair. The chip's timer should read ``bdet_slow.spef`` with
  ``read_spef -min`` and ``bdet_slow_fill.spef`` with ``read_spef -max``, and so on. Either
  file alone bounds neither check.
* The stand-alone constraints count every port delay from the early mean clock arrival
  without fill and the late mean arrival with grounded fill.
* The abstract and the netlists carry no delays and are the same with or without fill.

The stand-alone constraints need nothing outside these files. The block's own
constraints count every port delay from the mean clock arrival at its registers. In the
stand-alone files that arrival is a number, so there is one file for each mode and
corner. An input delay holds the late mean arrival (with grounded fill) for setup and the
early one (without fill) for hold, and an output delay the other way round. Timed on the
netlist, they gave the input slack of the block's constraints within 17 ps and up to
0.20 ns less output slack (handoff-02, on route-04 with the router's extraction; this
comparison was not repeated since).
The inputs differ a little because the block's constraints count from one register near
the mean, and the outputs lose more because a number earns no credit for the clock path
that the output register shares with that register.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value (handoff-04, the same in signoff-22)
   * - die (``SIZE`` of the abstract)
     - 2,118.24 x 1,421.28 um, origin at the lower left corner
   * - core
     - 2,098.08 x 1,398.60 um, 10.08 um inside the west and east edges and 11.34 um
       inside the south and north edges
   * - signal layers
     - Metal1 to Metal5
   * - obstructions
     - Metal1 to TopMetal1, each over the whole die
   * - free for the chip
     - TopMetal2 over the whole die

* The block must be placed in R0. The specification's pin edges hold only there. MX, MY
  and R180 would keep the straps upright but move interfaces to other edges, and R90 and
  R270 turn the TopMetal1 straps parallel to the chip's TopMetal2 straps.
* Pin centres lie on the block's Metal2 tracks (multiples of 0.48 um in x) and Metal3
  tracks (multiples of 0.42 um in y). The block's origin should therefore sit on a
  multiple of 0.48 um in x and 0.42 um in y from the origin of the chip's tracks, so that
  every pin lies on a chip track. This holds only if the chip's vertical tracks run every
  0.48 um and its horizontal tracks every 0.42 um on Metal1 to Metal5, the pitches of the
  kit's technology LEF. The stock track script of the OpenROAD flow's platform uses
  0.42 um on Metal2 and 0.48 um on Metal3 instead, which puts 411 of the 440 pins off
  track (run trial-01). Replace those tracks before routing to the block.
* Within 10.08 um of the west and east edges and 10.71 um of the south and north edges
  the block holds only its pins, the wires that leave them and its fill, which keeps its
  spacing to other shapes from the die edge too (run fill-02), so it needs no halo for its
  own rules. Its pins sit on every second track, so we recommend a placement halo of 10 um
  along the west, east and south edges, to let the chip's router reach each pin on its own
  track.
  The north edge has no pins and may abut.

Pins
----

.. list-table:: Pins by interface (handoff-04, the same in signoff-22)
   :header-rows: 1
   :widths: 22 10 10 8 30 20

   * - interface
     - edge
     - layer
     - pins
     - centres along the edge (um)
     - closest spacing (um)
   * - samples (``s_axis_*``)
     - west
     - Metal3
     - 34
     - y 20.58 to 1,397.34
     - 0.84
   * - reports (``m_axis_*``)
     - east
     - Metal3
     - 66
     - y 186.06 to 820.26
     - 0.84
   * - registers (``s_axil_*``)
     - east
     - Metal3
     - 104
     - y 20.58 to 1,400.70
     - 0.84
   * - memory test (``bist_*``)
     - south
     - Metal2
     - 214
     - x 439.20 to 1,309.92
     - 0.96
   * - scan (``scan_*``, ``test_mode``)
     - south
     - Metal2
     - 18
     - x 440.16 to 1,308.00
     - 0.96
   * - clocks (``clk``, ``axil_clk``)
     - south
     - Metal2
     - 2
     - x 1,270.56 and 1,310.88
     -
   * - resets (``rst_n``, ``axil_rst_n``)
     - south
     - Metal2
     - 2
     - x 906.72 and 1,308.96
     -

Each pin is a 0.20 x 0.72 um rectangle that touches its edge. The pins, the outline and
the obstructions are the same as in route-01, and only the antenna areas of the pins have
changed. The abstract gives every pin its antenna areas, which the chip's router needs for
the wires that it brings to them.

Supply
------

The block has one supply, ``VDD`` (1.2 V typical) and ``VSS``. Its pins are its own
TopMetal1 straps, which run upright over the whole core.

.. list-table:: TopMetal1 straps (handoff-04, the same in signoff-22)
   :header-rows: 1
   :widths: 20 80

   * - net
     - straps
   * - ``VSS``
     - 28, 2.2 um wide, left edges at x = 22.58 + 75.6 k um (k = 0 to 27), within y 10.71
       to 1,410.57 um
   * - ``VDD``
     - 28, 2.2 um wide, left edges at x = 60.38 + 75.6 k um (k = 0 to 27), y 11.12 to
       1,410.16 um

The chip's grid lands on them from TopMetal2. Its horizontal TopMetal2 straps cross
every block strap, and each crossing of equal nets gets TopVia2 cuts. A 2.2 um strap
takes one column of the kit's 0.9 um TopVia2 cuts with their 0.5 um enclosure. In
OpenROAD this is a macro grid on the ``bdet`` instance with only
``add_pdn_connect -layers {TopMetal1 TopMetal2}``. Every one of the 56 straps must be
connected, because the block's drop below assumes it. OpenROAD's ``check_power_grid``
does not show a strap left open, since it takes the block's supply pin as joined once any
strap is. Count the TopVia2 cuts on each strap instead. With TopMetal2 straps 10 um wide
every 100 um of each net, each strap gets 70 cuts in 14 arrays (run trial-02, and the
same 392 arrays of 1,960 cuts on each net in the trial of signoff-22).

**Metal5 straps.** Inside the block, horizontal Metal5 straps 1.0 um wide run over the
standard-cell rows, one of each net every 20 rows, each in the middle of a row between a
``VDD`` and a ``VSS`` rail (run pdn-02). They join the TopMetal1 straps only, and the rails
reach TopMetal1 through their own via stacks. The straps are covered by the abstract's
Metal5 obstruction and are not pins, so the chip connects to the TopMetal1 straps alone.

.. list-table:: Metal5 straps over the rows (signoff-10)
   :header-rows: 1
   :widths: 20 80

   * - net
     - straps
   * - ``VDD``
     - 19, centres at y = 32.13 + 75.6 k um (k = 0 to 18)
   * - ``VSS``
     - 18, centres at y = 69.93 + 75.6 k um (k = 0 to 17)

A strap runs from the first to the last TopMetal1 strap of its net (x 60.38 to 2,103.78 um
for ``VDD``, 22.58 to 2,065.98 um for ``VSS``) and stops at the SRAMs and their halos.
The three lowest run only between the two south SRAMs, and the two highest only west of
x = 478.38 um. In all they hold 55.4 mm of Metal5. The SRAMs have Metal5 straps of their
own, at a 38 um pitch across each macro. The Metal5 straps were not measured again for
releases 1.5 to 1.7.

**IR drop.** The block's own share of the static drop is the specification's 2% per rail.
Sign-off measured 0.073% (0.871 mV) on ``VDD`` and 0.081% (0.972 mV) on ``VSS``, with ideal
supplies on all 28 straps of each rail (signoff-22), against 0.087% (1.04 mV) and 0.114%
(1.37 mV) in release 1.6 (signoff-20). The worst point of ``VDD`` is a ``clk`` tree buffer
(``clkbuf_2_0_0_clk``) at (1487.8, 566.5) um, and that of ``VSS`` a leaf buffer of the same
tree (``clkbuf_leaf_11_clk``) at (624.4, 948.5) um. The drop of the chip's grid up to the
straps adds to the block's, so the chip's grid may use its own budget less the block's
2%.

**Power.** On the sustained workload (``test=workload``) at the typical corner the block
draws 61.12 mW, about 50.9 mA at 1.2 V (signoff-22), against 61.80 mW (51.5 mA) in release
1.6 (signoff-20). This figure counts the SRAMs' power by their reads, writes and idle
cycles in the workload (specification, section SRAM power), which adds 9.34 mW of internal
power to the SRAMs' share in the kit's models. Of the total, 48.65 mW is internal and
12.46 mW switching power, and by group the registers take 26.28 mW, the clock network
10.09 mW, the SRAMs 17.79 mW and the other logic 6.95 mW (release 1.6: 26.53, 10.34, 17.78
and 7.15 mW). Leakage at the typical corner is 0.014 mW. By unit (``make power-units`` in
signoff-22), the spare clusters draw 1.49 mW, nearly all of it at their 252 flops' clock
pins, and the clock tree 9.66 mW (9.90 mW in release 1.6). The activity comes from a
simulation without cell delays, so glitch power is not included. Sign-off computes it
without fill. With the same activity and the block's fill as grounded metal, the upper
bound of the floating fill, the block draws 61.52 mW (51.3 mA), with 0.40 mW more
switching power (``make fill-power`` in signoff-22). The chip's supply budget should use
these figures. Release 1.4's 58.13 mW was low by 8.39 mW, because it did not count the
SRAM accesses, and its counted figure is 66.52 mW (run power-02). In release 1.4, 94 clock
gates held 6,770 of the 8,602 registers while their banks keep their values, so the
current draw changes with the data rate more than it did before release 1.4. These gate
counts were not taken again for releases 1.5 to 1.7. The figures are those of the
sustained workload at one sample every four cycles.

**Fill.** The block is delivered filled. Its GDS holds fill on the filler datatype of
Activ, GatPoly and Metal1 to TopMetal1 in its top cell, drawn after the ECO stage with the
kit's fill rules (specification, section Floorplan), and the kit's density rules pass over
the block on every layer but TopMetal2 (``make drc-density`` in signoff-22). The block has
no shape on TopMetal2, so the chip's fill must cover it there. On every other layer the
chip's fill must keep off the block's outline, because the block's fill already meets the
minimums and its spacings to the outline assume that nothing is drawn inside it. The
block's fill keeps its spacing to other shapes (0.42 um on Metal1 to Metal5, 3.0 um on
TopMetal1, 1.1 um on Activ and GatPoly) from the die edge too, so the chip's wiring may
run up to the outline. No density waiver is needed for the block.

The metal fill is designed for its cost to the block's nets (runs fill-04 and fill-05). It
keeps up to 2.0 um from signal wires where the room allows and fills Metal1 to Metal5 to a
target of 36% and TopMetal1 to 27%, instead of all the room. An
800 um window that this level would leave under 26% takes all the room of its tiles. The
fill keeps further off the nets whose timing it would cost most:

* Clock wires keep 2.0 um beside them (1.2 um on Metal2 and Metal3, 3.0 um on TopMetal1)
  and 1.5 um to the fill on the layers above and below (1.0 um for Metal3 fill).
* Metal4 and Metal5 fill also keeps 1.5 um off the clock wires of every layer below it,
  not only the next one, and TopMetal1 fill 0.5 um.
* The nets of the functional paths under 1.0 ns of setup slack at slow (52 nets on 14
  endpoints in release 1.7, signoff-22, and 81 nets on 12 endpoints in release 1.6) keep
  the same gaps as the clock wires.
* Memory-test wires keep 1.2 um beside them on Metal1 (0.8 um on Metal2 to Metal5, 3.0 um
  on TopMetal1), and Metal5 fill keeps 0.5 um off the memory-test wires above and below.

The specification (section Floorplan) gives the gaps and their derivation. Release 1.4's
gated clock trees and BIST buses broke Metal4's room into strips, so Metal4 fill is cut
from its room in 5 um rows instead of on a fixed grid (run fill-05). The first GDS named
release 1.4 (commit e1d5da7) had the fixed grid and missed the Metal4 density rules, and
it must not be used. Metal2 keeps only 1.2 um from clock wires, because with 2.0 um the
spare flops' clock branches left Metal2 at 34.8% against the kit's 35% (run spares-01).
Metal5 keeps only 0.8 um from memory-test wires, to keep its lowest window above the kit's
25% (26.8%, signoff-22).

.. list-table:: Density over the die, without and with the block's fill (signoff-22, and in brackets release 1.6's, signoff-20)
   :header-rows: 1
   :widths: 20 16 22 22 20

   * - layer
     - drawn
     - with fill
     - lowest 800 um window
     - kit's minimum
   * - Activ
     - 32.6%
     - 36.9% (37.0%)
     - 35.2% (35.2%)
     - 35%, window 25%
   * - Metal1
     - 27.3%
     - 36.1% (36.1%)
     - 35.9% (35.9%)
     - 35%, window 25%
   * - Metal2
     - 13.2%
     - 36.0% (36.2%)
     - 33.5% (33.9%)
     - 35%, window 25%
   * - Metal3
     - 18.6%
     - 36.0% (35.4%)
     - 31.5% (31.1%)
     - 35%, window 25%
   * - Metal4
     - 14.2%
     - 36.0% (35.6%)
     - 27.0% (26.5%)
     - 35%, window 25%
   * - Metal5
     - 9.3%
     - 36.0% (36.0%)
     - 26.8% (26.3%)
     - 35%, window 25%
   * - TopMetal1
     - 5.7%
     - 27.6% (27.4%)
     - 18.3% (17.9%)
     - 25%
   * - GatPoly
     - 23.0%
     - 23.0% (22.9%)
     - 21.6% (21.3%)
     - 15%

The fill was timed bounded from both sides, with early paths without fill and late paths
with the fill as grounded metal, because sign-off's extractor does not see floating fill.
Grounded fill raises the net capacitance by 7.98% in total (median net 5.74%), by 2.41% on
the clock nets, 5.67% on the memory-test nets and 9.67% on the others, within the
specification's 8% in total and 3% on the clock nets (signoff-22, and 7.82% and 2.28% in
release 1.6). Every slack stays positive, and the bounded pair is the figure that holds
for the delivered GDS (signoff-22):

.. list-table:: Worst slack without fill, with grounded fill and bounded (ns, signoff-22)
   :header-rows: 1
   :widths: 12 12 26 26 24

   * - mode
     - corner
     - setup: unfilled, grounded, bounded
     - hold: unfilled, grounded, bounded
     - bounded against unfilled
   * - func
     - slow
     - +0.804, +0.779, +0.756
     - +0.270, +0.268, +0.255
     - 47.7 ps setup
   * - func
     - fast
     - +2.504, +2.490, +2.483
     - +0.087, +0.091, +0.080
     - 7.2 ps hold
   * - shift
     - slow
     - +1.037, +0.946, +0.946
     - +0.270, +0.268, +0.255
     - 91.1 ps setup
   * - shift
     - fast
     - +3.375, +3.342, +3.342
     - +0.087, +0.091, +0.080
     - 7.2 ps hold

Grounded fill takes 24.2 ps from the worst func setup and 91.1 ps from the worst shift
setup at slow, within the specification's 150 ps (13.9 and 42.4 ps in release 1.6). The
worst func setup path runs from ``s_axis_tvalid`` into the configuration shadow of
``min_metric`` (``u_counters.shadow_min_metric[1]``, +0.804 ns without fill and +0.756 ns
bounded, and bit 0 of the same register at +0.779 ns with grounded fill), and the worst
shift setup path ends at ``A_BIST_EN`` of the correlator's state SRAM. The largest single
loss lies on an address input of the same SRAM (``A_ADDR[1]``, 532.9 ps at slow with
grounded fill, with +1.401 ns left). Grounded fill on both sides of a hold path slows
launch and capture alike, so it hides the hold loss, which the bounded pair shows. The
worst hold at fast, the scan input of the first ``axil_clk`` reset synchronizer flop
(``u_axil_reset_sync.stages[0]``), gains 12.4 ps with grounded fill and drops from +0.087
to +0.080 ns bounded. At slow the worst hold is the scan input of a spare flop
(``spare_11_b0_sdfrbp_1_1``), from +0.270 to +0.255 ns bounded. The views, the port
slacks and the power in these notes bound the fill in the same way.

Clocks
------

``clk`` and ``axil_clk`` come from one source. ``axil_clk`` is the chip's synchronous
divide-by-two of ``clk``, with its rising edges on every other rising edge of ``clk``.
The block times the two as one pair and has no synchronizer between them, so the two
clock pins must stay within 0.1 ns of each other at every corner. The divider must not
change the phase of ``axil_clk`` while either domain is out of reset.

The chip's tree should bring its own registers that talk to the block to the block's
mean arrival, because the port budgets count from there.

In release 1.7 the mean arrivals without fill are those below, the views' figure first and
sign-off's in brackets (signoff-22).

.. list-table:: Mean clock arrival at the block's registers, release 1.7 (ns)
   :header-rows: 1
   :widths: 20 26 26 28

   * - clock
     - slow
     - typ
     - fast
   * - ``clk``
     - 2.0385 (2.0390)
     - 1.3141 (1.3159)
     - 0.8959 (0.8962)
   * - ``axil_clk``
     - 2.0400 (2.0399)
     - 1.2846 (1.2854)
     - 0.8798 (0.8797)

With the fill bounded, the functional timing models give the means in the table below, and
the port budgets count from them. The bounded ``clk`` means are 118, 82 and 61 ps later at
slow, typ and fast than release 1.6's 1.933, 1.240 and 0.840 ns (signoff-20), so a chip
tree balanced to release 1.6 must be balanced again. In release 1.4 the 94 gated branches
of ``clk`` were balanced against its free registers by the tree stage, the worst within
0.060 ns at slow (run gating-02), and this was not measured again for releases 1.5 to 1.7.
In the views of release 1.7 ``axil_clk`` arrives 1.5 ps after ``clk`` at slow and 29.5 and
16.1 ps before it at typ and fast, where release 1.6's arrived 9.4 ps after it and 21.5
and 7.7 ps before it. Sign-off puts the ``clk`` port registers within 0.091 ns of their
mean at slow and the ``axil_clk`` ones within 0.017 ns (signoff-22).

.. list-table:: Clock arrival at the block's registers after its pin, release 1.7 (ns, signoff-22)
   :header-rows: 1
   :widths: 14 10 15 15 16 14 16

   * - clock
     - corner
     - mean, fill bounded
     - early, no fill
     - late, grounded fill
     - earliest
     - latest, grounded fill
   * - ``clk``
     - slow
     - 2.051
     - 1.937
     - 2.165
     - 0.551
     - 2.319
   * - ``clk``
     - typ
     - 1.322
     - 1.226
     - 1.418
     - 0.338
     - 1.527
   * - ``clk``
     - fast
     - 0.901
     - 0.851
     - 0.951
     - 0.231
     - 1.028
   * - ``axil_clk``
     - slow
     - 2.049
     - 1.938
     - 2.160
     - 1.922
     - 2.176
   * - ``axil_clk``
     - typ
     - 1.290
     - 1.210
     - 1.371
     - 1.199
     - 1.384
   * - ``axil_clk``
     - fast
     - 0.883
     - 0.836
     - 0.931
     - 0.826
     - 0.942

The mean without fill is that of the rising-edge flops, with the buffer that the
constraints assume at the pin, and it is the figure that the chip's tree should meet.
Early and late are the means of the same flops' early arrival without fill and late
arrival with grounded fill, with the 5% derates, and the bounded mean lies halfway
between them. The earliest arrivals of ``clk`` are the SRAM clock pins, which the tree
takes early for their hold.

The block's tree delays ``axil_clk`` to the mean arrival of the ``clk`` registers (runs
cts-01 and cts-02), so the two clocks reach their registers together and the paths between
them rest on the crossing uncertainty, not on skew.

Resets
------

Both resets are active low and assert asynchronously, and the assertion should reach
every flop of their domain within 5 ns. Each reset is released through a two-flop
synchronizer in every domain that it clears. They may be asserted and released at any time
and in any order.

The assertion is timed from each port through the clear arc of its synchronizers' output
flops and the reset tree to every flop's reset pin, on the layout, Liberty and extraction of
sign-off, with the constraints' driving cell and nothing outside the block. On release
1.7's layout (``make reset-reach`` in signoff-22) it takes:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - reset
     - slow
     - typical
     - fast
     - farthest flop
   * - ``rst_n``
     - 3.868 ns
     - 2.402 ns
     - 1.578 ns
     - ``u_correlator.previous_im[5]``
   * - ``axil_rst_n``
     - 2.638 ns
     - 1.610 ns
     - 1.040 ns
     - ``spare_12_02_sdfrbp_1_1``, a spare flop

Every one of the 9,694 flops is reached by one of the two resets (9,623 by ``rst_n`` and
71 by ``axil_rst_n``), and the margin to the 5 ns above is 1.132 ns at slow. On release
1.6's layout ``rst_n`` took 3.512 ns at slow, a margin of 1.488 ns, and ``axil_rst_n``
2.687 ns (signoff-19). The chip's reset net adds its own delay ahead of the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears the whole ``clk`` domain and withdraws ``m_axis_tvalid``. The SRAMs are
       swept after release (256 cycles). AXI4-Lite keeps serving, with counters reading 0.
   * - ``axil_rst_n``
     - 2 ``axil_clk`` cycles
     - clears the registers and the AXI4-Lite handshakes, whose pending responses are
       dropped. The ``clk`` domain runs on.

The ``clk`` domain's reset reaches its flops, the spare flops included, through a tree that
placement builds from the flops' places, with a root buffer beside the test-mode
multiplexer behind the synchronizer (specification, section Floorplan). Its recovery and
removal checks are timed like any path, in sign-off and in the timing models.

After a release, the first AXI4-Lite handshake can be at the fourth ``axil_clk`` edge, the
first sample is accepted at the 263rd ``clk`` edge, and the read-back select samples
``bist_sel`` from the third ``clk`` edge on (counting the first edge that sees the reset
high as 1). The other memory-test registers load only around a session, from the first
edge that samples ``bist_en`` high.
The chip's AXI4-Lite master should share ``axil_rst_n``, and the report receiver must
accept that ``rst_n`` withdraws a report.

Scan
----

Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 50 MHz.
``test_mode`` bypasses the reset synchronizers, so the tester drives ``rst_n`` and
``axil_rst_n`` directly. Clock gates pass the clock while ``scan_en`` is high. In
functional mode both controls must be low.

.. list-table:: Scan chains (netlist of signoff-22, flushed in the same run)
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - flops
   * - 0 to 6
     - ``clk``
     - 1,375 each
   * - 7
     - ``axil_clk``
     - 69

The chains hold 9,694 flops, the 252 spare flops included. In release 1.6 chains 3 and 6
held 1,376 flops each (signoff-20).

``scan_in[i]`` starts chain ``i`` and ``scan_out[i]`` ends it. The scan ports are timed
against the tester at 2.0 ns in and out. The functional views hold no arc for
``scan_in``, ``scan_en`` and ``test_mode``. The chip times shift through the block with the
shift-mode models (``bdet_shift_*.lib``), which are written from the shift constraints
with ``test_mode`` held high and ``scan_en`` left free. ``scan_en`` changes between shift
and capture, so the models give it setup and hold arcs to every scan mux at the shift
clock, while ``test_mode`` is static through a test and has no arc. Sign-off's shift mode
holds both high (setup +1.037 ns at slow, hold +0.087 ns at fast, signoff-22).

Memory test
-----------

The chip's memory-test controller runs on ``clk`` and drives the SRAMs through the
``bist_*`` pins. The SRAMs are numbered 0 to 7 as in the interface specification (section
Ports).

* ``bist_en`` passes four register stages. For each edge that samples a change of
  ``bist_en`` (``B0``), every ``bist_men`` bit must be sampled low from ``B0 - 2`` to
  ``B0 + 2``, and the first access may be sampled at ``B0 + 3``. If ``bist_en`` stays high
  through an ``rst_n`` pulse, the third edge after the release is such an edge, so every
  ``bist_men`` bit stays low to the fifth, and the session is repeated from its first
  access.
* A write sampled at edge ``e`` is written at ``e + 1``. A read sampled at ``e`` gives its
  data on ``bist_dout`` for the edge ``e + 4``. ``bist_sel`` is sampled at ``e + 2`` and
  must stay steady from the read until then.
* After ``bist_en`` falls the SRAMs are swept and the datapath runs again at ``B0 + 259``.
  Hits are then held off for the warm-up of 84 time steps (about 156 us).
* Only a test read's word is guaranteed on ``bist_dout``, inside the session and with
  ``bist_sel`` selecting the SRAM that was read (interface specification, section Memory
  test port). Outside a session, or before the session's first read of the selected SRAM,
  ``bist_dout`` shows zero or functional reads, which the controller must not use. With
  ``bist_sel`` 7 (CFAR rows) these values can differ from release 1.6's, because the rows
  now hold the new entry metric.

Port budgets
------------

The block's constraints assume an ``sg13g2_buf_4`` driving every input and 20 fF on every
output. Each external delay below is the time that the chip may use outside the block,
counted from the block's mean clock arrival, with 0.22 ns of setup and 0.05 ns of hold
uncertainty and 5% on-chip variation.

The boundary check reads each corner's timing model alone, as the chip's timer would, sets
the clocks and these budgets and reports setup and hold at every port. It takes the chip's
registers at the block's late clock arrival for setup at the inputs and hold at the
outputs, and at the early arrival for the other two, so with the fill bounded it allows
them anywhere from the early arrival without fill to the late arrival with grounded fill.
Every port meets its budget at every corner. The table gives the worst slack of each
interface with the fill bounded on release 1.7's views (ns, signoff-22) and, in
brackets, release 1.6's (signoff-20).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 11 11 11 11 11 11

   * - ports
     - clock
     - budget (ns)
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ``s_axis_*`` in
     - ``clk``
     - 2.9
     - 0.761 (1.151)
     - 1.987 (2.229)
     - 2.784 (2.964)
     - 0.394 (0.425)
     - 0.170 (0.159)
     - 0.113 (0.081)
   * - ``s_axis_tready``
     - ``clk``
     - 2.9
     - 2.549 (2.430)
     - 3.133 (3.092)
     - 3.536 (3.531)
     - 0.834 (0.922)
     - 0.417 (0.453)
     - 0.272 (0.276)
   * - ``m_axis_*`` out
     - ``clk``
     - 3.3
     - 2.474 (2.598)
     - 2.915 (3.013)
     - 3.253 (3.315)
     - 0.488 (0.381)
     - 0.220 (0.150)
     - 0.153 (0.095)
   * - ``m_axis_tready``
     - ``clk``
     - 3.3
     - 1.331 (1.172)
     - 2.165 (2.085)
     - 2.814 (2.773)
     - 0.288 (0.366)
     - 0.129 (0.164)
     - 0.103 (0.126)
   * - ``s_axil_*`` in
     - ``axil_clk``
     - 7.3
     - 3.624 (3.190)
     - 4.852 (4.623)
     - 5.702 (5.566)
     - 0.361 (0.372)
     - 0.180 (0.179)
     - 0.111 (0.112)
   * - ``s_axil_*`` out
     - ``axil_clk``
     - 7.3
     - 5.863 (5.736)
     - 6.299 (6.222)
     - 6.579 (6.535)
     - 0.264 (0.284)
     - 0.120 (0.133)
     - 0.076 (0.084)
   * - ``bist_*`` in
     - ``clk``
     - 3.6
     - 0.969 (0.842)
     - 1.848 (1.813)
     - 2.483 (2.428)
     - 0.291 (0.404)
     - 0.122 (0.160)
     - 0.083 (0.105)
   * - ``bist_dout``
     - ``clk``
     - 3.6
     - 1.322 (1.331)
     - 2.113 (2.146)
     - 2.637 (2.673)
     - 0.862 (0.931)
     - 0.443 (0.471)
     - 0.299 (0.290)
   * - ``scan_out``
     - both
     - 2.0
     - 3.407 (2.386)
     - 4.031 (3.413)
     - 4.454 (4.089)
     - 0.308 (0.478)
     - 0.113 (0.226)
     - 0.082 (0.161)

The worst setup slack is on ``s_axis_tvalid`` (+0.761 ns at slow), where sign-off's worst
setup path starts, and the worst hold slack on ``s_axil_rvalid`` (+0.076 ns at fast,
signoff-22). In release 1.6 the worst setup was on ``bist_en`` (+0.842 ns at slow) and the
worst hold on ``s_axis_tdata[27]`` (+0.081 ns at fast). The netlist of route-04, timed on
the router's extraction with the stand-alone constraints, read every port within 14 ps of
the timing models (handoff-02), and this was not repeated since. ``make arc-compare``
passed at slow and fast on release 1.7's views, and timed eight ports of the layout with
the SPEF pair within 2.7 ps of the derated models at slow and 1.7 ps at fast
(signoff-22). It was not run at typ.

``scan_out`` is timed here at the functional clocks, which is stricter than shift at
50 MHz.

The same check reads each shift-mode model with both clocks at 50 MHz, ``test_mode`` high,
the scan ports at 2.0 ns and every other port at its functional budget. Every port meets
its budget at every corner (ns, fill bounded, signoff-22, and in brackets release 1.6's,
signoff-20).

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 12 12 12 12 12

   * - ports
     - clock
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ``scan_in``
     - both
     - 16.359 (16.295)
     - 16.884 (16.859)
     - 17.256 (17.238)
     - 0.330 (0.353)
     - 0.127 (0.142)
     - 0.078 (0.091)
   * - ``scan_en``
     - both
     - 13.012 (13.132)
     - 14.759 (14.811)
     - 15.822 (15.866)
     - 0.897 (0.755)
     - 0.431 (0.368)
     - 0.267 (0.241)
   * - ``scan_out``
     - both
     - 15.625 (15.114)
     - 16.470 (16.140)
     - 16.995 (16.816)
     - 0.308 (0.478)
     - 0.112 (0.226)
     - 0.082 (0.161)
   * - other ports
     - both
     - 9.079 (8.645)
     - 10.306 (10.077)
     - 11.157 (11.020)
     - 0.264 (0.284)
     - 0.120 (0.133)
     - 0.076 (0.081)

The other ports keep the hold slack of the functional mode, since the shift mode changes
only the clock period and the scan muxes. The resets have no budget, since they are
asynchronous. Ports that carry nothing
(sample bits outside I and Q, reserved report bits, the protection and strobe inputs,
write data above bit 9, and the response codes) have no arc.

Spare cells and metal-only changes
----------------------------------

From release 1.6 the base layers hold spare cells, so that a later change of function can
be made on Metal1 to Metal5 and their vias alone, with new masks for those layers and
the same base. The specification's section Spare cells gives the plan, and ``make
metal-eco`` in the repository is the stage that makes such a change.

* 126 clusters lie on a grid of about 150 x 155 um over the standard-cell rows, three rows
  of them in the combiner band, none over an SRAM or in its halo. Each holds two scan flops
  with reset (``sg13g2_sdfrbp_1``), two multiplexers, an exclusive-or, two NAND2, two
  NOR2, a NAND3, a NOR4, an AOI21, two inverters, a buffer of drive 4, two delay cells, two
  diodes and a tie-high, with five tie-low cells for their inputs: 2,520 spares and 630
  ties, 45,266 um\ :sup:`2`.
* The spare flops are on the clock trees, the reset trees and the scan chains like every
  other flop, five clusters' flops on ``axil_clk`` and the rest on ``clk``, and hold 0. The
  chain lengths under Scan include them.
* Every spare gate's inputs are tied low and its output is open. None of them changes
  what the block does at its pins.

A metal-only change keeps the outline, every pin and its order, the supply straps, the
SRAM places and every cell where it is. It changes the routing of Metal1 to Metal5 and
their vias and the metal fill on those layers; the block's fill on Activ, GatPoly and
TopMetal1 stays as released. The abstract's pins and obstructions stay the same, apart
from the antenna figures of pins whose nets the change reroutes. The timing models and
parasitics of a changed block are delivered again with it.

Checks
------

``make handoff`` runs two checks of its own on the views, and each must also reject a bad
input (``make check-abstract-bad``, ``make check-boundary-bad``). ``make signoff`` runs them
after the sign-off run, with a third that compares the views with sign-off's results.

* ``make check-abstract`` holds the abstract to the specification and the layout: the die
  equals the layout's, every signal pin touches the edge of its interface on a layer no
  higher than Metal5, the supply pins are exactly the layout's TopMetal1 straps, Metal1 to
  TopMetal1 are obstructed over the die, nothing of the abstract or the layout lies on
  TopMetal2, and the pins equal the ports of both netlists and of every timing model.
* ``make check-boundary`` gives the port tables above for each mode and corner.
* ``make trial`` builds a test top in ``build/trial`` from the committed abstract and
  timing models alone, as the chip would: a die 60 um larger on each side, the block at R0
  on the chip's tracks, a TopMetal2 grid by the recipe under Supply, and every signal pin
  routed to a top pin on the edge that faces its interface. It passes when all 56 straps
  carry TopVia2 cuts, the router ends with no violation, every pin is reached, and the
  clock pins of the timing models are clock pins of the abstract (runs trial-01 and
  trial-02, and on release 1.7's views signoff-22).
* ``make check-parasitics`` holds every net's total resistance and capacitance in the
  views' unfilled SPEF to sign-off's within 1% at each corner, and in the grounded-fill
  SPEF to the extraction of ``make fill-timing``, and each clock's mean arrival without
  fill in the views to sign-off's within 20 ps. It rejects a SPEF of either kind with the
  resistors of ``clk`` cut to a quarter and 2% more capacitance on one clock net
  (``make check-parasitics-bad``).

What sign-off did not check
---------------------------

* The SRAMs are the kit's black boxes in DRC and LVS.
* The kit's extra DRC rules and its density rules are not part of sign-off. On release
  1.7's filled GDS the density rules mark only TopMetal2's global minimum (TM2.c), which
  the chip's fill must meet (``make drc-density`` in signoff-22), as on the GDS of
  releases 1.4 to 1.6 (signoff-14, signoff-17 and signoff-20). The first GDS named
  release 1.4, at commit e1d5da7, also failed on Metal4 (M4.j and M4Fil.h, signoff-12).
  The extra rules gave no marker on the unfilled route-01 and route-04 layouts (decks-01,
  decks-02), nor on the filled GDS of release 1.2 (decks-03), nor on the filled GDS of
  release 1.3 (decks-04, 862 rules, fill width and spacing included), nor on the filled
  GDS of release 1.4 (decks-05), release 1.5 (decks-06) or release 1.7 (decks-07, 862
  rules). They were not run on release 1.6's GDS.
* Fill is timed by our own scripts, bounded by the extractions without fill and with the
  fill grounded (signoff-22), not by sign-off. Floating fill was not extracted,
  which stands in ``signoff/pending`` with the bounds.
* The drop is static, with ideal supplies on the TopMetal1 straps, and the power has no
  glitches.
* The block's views were not checked by the sign-off command beyond their equality with
  the rebuilt ones. The parasitics check above compares them with sign-off's extraction
  and clock arrival.
* The synthesized block has 35,017 standard cells against the estimated 31,000 (run
  signoff-22, and 34,986 in release 1.6), which stands in ``signoff/pending`` as a
  departure from the specification's targets. The spare cells are added at placement and
  are not among them.
