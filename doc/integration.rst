Gloucester-BDET integration notes
=================================

Gloucester-BDET is the multicarrier burst detector of the gateway's receive SoC, delivered
as one flat hard macro, ``bdet``, in IHP SG13G2. It runs on ``clk`` at 137.5 MHz with its
registers on ``axil_clk`` at half that rate, takes samples on the west edge, gives reports
and serves AXI4-Lite on the east edge, and has its clocks, resets, scan and memory-test
pins on the south edge. These notes are for the chip team that places it. What is seen at
each port and register is specified in the interface specification, which these notes
do not repeat.

Every figure names the run that made it. The layout is that of run route-04, with the
Metal5 core straps of run pdn-02 and the clock trees of runs cts-01 and cts-02, signed off
in signoff-04. The views and their checks come from run handoff-03. Views rebuilt from a
later layout replace these figures, and ``make handoff`` prints them again.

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
     - parasitics of the three corners that sign-off times
     - no
   * - ``bdet_func_*.sdc``, ``bdet_shift_*.sdc``
     - stand-alone constraints of each mode at each corner
     - no
   * - ``bdet.gds``
     - layout, with the kit's cells and SRAMs
     - no

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (SRAMs at
``fast_1p32V_m55C``). The parasitics are sign-off's extraction of the layout (OpenROAD's
extractor on the DEF with the kit's LEFs and rules), with the wire capacitance scaled by
1.12 at slow and 0.88 at fast, as sign-off scales it. Every net's total resistance and
capacitance equals sign-off's at each corner, and the mean clock arrivals lie within
5.5 ps of sign-off's (handoff-03). Up to handoff-02 the views came from the router's own
extraction, which read the platform's cut resistances (a tenth of the kit's) and gave the
clocks 5 to 15% less latency than sign-off. The timing
models hold the arcs without on-chip variation, so the chip's timer derates them like
any other cell. Each arc has an early and a late timing group, and the early one carries
an ``sdf_cond``.

The stand-alone constraints need nothing outside these files. The block's own
constraints count every port delay from the mean clock arrival at its registers. In the
stand-alone files that arrival is a number, so there is one file for each mode and
corner. An input delay holds the late mean arrival for setup and the early one for hold,
and an output delay the other way round. Timed on the netlist, they gave the input slack
of the block's constraints within 17 ps and up to 0.20 ns less output slack (handoff-02,
on the router's extraction; this comparison was not repeated in handoff-03).
The inputs differ a little because the block's constraints count from one register near
the mean, and the outputs lose more because a number earns no credit for the clock path
that the output register shares with that register.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value (route-04)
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
  the block holds only its pins and the wires that leave them, so it needs no halo for
  its own rules. Its pins sit on every second track, so we recommend a placement halo of 10 um along the
  west, east and south edges, to let the chip's router reach each pin on its own track.
  The north edge has no pins and may abut.

Pins
----

.. list-table:: Pins by interface (route-04, handoff-02)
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

.. list-table:: TopMetal1 straps (route-04)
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
every 100 um of each net, each strap gets 70 cuts in 14 arrays (run trial-01).

**Metal5 straps.** Inside the block, horizontal Metal5 straps 1.0 um wide run over the
standard-cell rows, one of each net every 20 rows, each in the middle of a row between a
``VDD`` and a ``VSS`` rail (run pdn-02). They join the TopMetal1 straps only, and the rails
reach TopMetal1 through their own via stacks. The straps are covered by the abstract's
Metal5 obstruction and are not pins, so the chip connects to the TopMetal1 straps alone.

.. list-table:: Metal5 straps over the rows (route-04)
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
own, at a 38 um pitch across each macro.

**IR drop.** The block's own share of the static drop is the specification's 2% per rail.
Sign-off measured 0.104% (1.25 mV) on ``VDD`` and 0.096% (1.15 mV) on ``VSS``, with ideal
supplies on all 28 straps of each rail (signoff-04). Both worst points lie near
(1,300, 105) um, on a clock buffer and an SRAM clock repeater. The drop of the chip's grid
up to the straps adds to it, so the chip's grid may use its own budget less the block's 2%.

**Power.** On the sustained workload (``test=workload``) at the typical corner the block
draws 76.7 mW, about 64 mA at 1.2 V (internal 60.1 mW, switching 16.6 mW, of which clock
12.5 mW and SRAMs 14.5 mW). Leakage at the typical corner is 0.012 mW. The activity comes
from a simulation without cell delays, so glitch power is not included (signoff-04).

**Fill.** The block is delivered without metal or active fill. The standard-cell rows hold
the kit's plain fill cells, and nothing else fills the layout. The block's own shapes are
under the kit's density minimums on Activ and on every layer from Metal1 to TopMetal1
(32.1% Activ and 9.2% to 26.2% on Metal1 to Metal5 over the die, run decks-02), and the
specification (section Floorplan) gives every figure.
The chip's fill must cover the block, and the kit's density rules are checked on the
chip's GDS. The block has no shape on TopMetal2. The coupling of the chip's fill to the
block's wires was not part of the block's sign-off, so we measured it on a copy of the
layout (run fill-01).

The measurement assumed the fill rules of the OpenROAD flow's platform, which lie within
the kit's rules: 2 x 5 um shapes on Metal1 to Metal5, 1.2 um apart and 1.0 um from metal,
and 10 x 5 um shapes on TopMetal1, 3.0 um apart and 4.9 um from TopMetal1. The fill was
extracted as grounded metal, because sign-off's extractor does not see floating fill, so
the figures bound a floating fill from above. Net capacitance rose 4.8% in total (median
net 2.0%), and every slack stayed positive:

.. list-table:: Worst slack without and with grounded fill (ns, fill-01)
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - mode
     - corner
     - setup, unfilled and filled
     - hold, unfilled and filled
     - margin lost
   * - func
     - slow
     - +0.881, +0.854
     - +0.341, +0.317
     - 27 ps setup
   * - func
     - fast
     - +2.589, +2.582
     - +0.107, +0.104
     - 3 ps hold
   * - shift
     - slow
     - +1.262, +1.152
     - +0.341, +0.317
     - 110 ps setup
   * - shift
     - fast
     - +3.439, +3.373
     - +0.107, +0.104
     - 3 ps hold

The fill delays the clock trees (67 ps at slow at one leaf), which mostly cancels on
paths clocked at both ends. Shift setup loses most, on the 5 ns bound from the memory-test
enable to ``A_BIST_EN`` of every SRAM, which has no capture clock. The kit's own fill shapes
at the kit's smallest spacing to metal cost at most 20 ps more. The views and the port
slacks above are of the unfilled block, and the ports were not timed with fill.

Fill at these rules does not reach the kit's density minimums over the block. Metal1 to
Metal5 stay between 20.5 and 31.8% over the die, and 15 of 15 windows of 800 um on Metal2
and 10 on Metal3 stay under 25%. With the kit's fill shapes 14 Metal2 and 13 Metal3
windows still do, because the block's wiring leaves too little room for fill. The chip's
density check will flag the block's area on Metal2 and Metal3 unless the chip takes a
waiver for it, and we list this as open (README).

Clocks
------

``clk`` and ``axil_clk`` come from one source. ``axil_clk`` is the chip's synchronous
divide-by-two of ``clk``, with its rising edges on every other rising edge of ``clk``.
The block times the two as one pair and has no synchronizer between them, so the two
clock pins must stay within 0.1 ns of each other at every corner. The divider must not
change the phase of ``axil_clk`` while either domain is out of reset.

The chip's tree should bring its own registers that talk to the block to the block's
mean arrival, because the port budgets count from there.

.. list-table:: Clock arrival at the block's registers after its pin (ns, handoff-03 and signoff-04)
   :header-rows: 1
   :widths: 14 10 14 14 14 16 18

   * - clock
     - corner
     - mean
     - early, late
     - earliest
     - latest
     - mean in sign-off
   * - ``clk``
     - slow
     - 1.694
     - 1.582, 1.805
     - 0.512
     - 1.889
     - 1.699
   * - ``clk``
     - typ
     - 1.109
     - 1.030, 1.187
     - 0.325
     - 1.256
     - 1.111
   * - ``clk``
     - fast
     - 0.763
     - 0.706, 0.820
     - 0.218
     - 0.882
     - 0.765
   * - ``axil_clk``
     - slow
     - 1.738
     - 1.639, 1.837
     - 1.627
     - 1.849
     - 1.739
   * - ``axil_clk``
     - typ
     - 1.077
     - 1.014, 1.139
     - 1.004
     - 1.150
     - 1.078
   * - ``axil_clk``
     - fast
     - 0.720
     - 0.677, 0.763
     - 0.669
     - 0.773
     - 0.721

The mean is that of the rising-edge flops, with the buffer that the constraints assume
at the pin. Early and late are the means of the same flops' early and late arrivals with
the 5% derates. The earliest arrivals of ``clk`` are the SRAM clock pins, which the tree
takes early for their hold. The last column is sign-off's figure (signoff-04), which the
views' means follow within 5.5 ps.

The block's tree delays ``axil_clk`` to the mean arrival of the ``clk`` registers (runs
cts-01 and cts-02), so the two clocks reach their registers together and the paths between
them rest on the crossing uncertainty, not on skew. In the views ``axil_clk`` arrives
0.044 ns after ``clk`` at slow and 0.032 and 0.043 ns before it at typical and fast
(handoff-03), as in sign-off (+0.040, -0.033 and -0.044 ns, signoff-04).

Resets
------

Both resets are active low, assert asynchronously and reach every flop of their domain
within 5 ns. Each is released through a two-flop synchronizer in every domain that it
clears. They may be asserted and released at any time and in any order.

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

After a release, the first AXI4-Lite handshake can be at the fourth ``axil_clk`` edge, the
first sample is accepted at the 262nd ``clk`` edge, and the memory-test registers sample
from the third ``clk`` edge on (counting the first edge that sees the reset high as 1).
The chip's AXI4-Lite master should share ``axil_rst_n``, and the report receiver must
accept that ``rst_n`` withdraws a report.

Scan
----

Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 50 MHz.
``test_mode`` bypasses the reset synchronizers, so the tester drives ``rst_n`` and
``axil_rst_n`` directly. Clock gates pass the clock while ``scan_en`` is high. In
functional mode both controls must be low.

.. list-table:: Scan chains (route-04, flushed on its final netlist in handoff-02)
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - clock
     - flops
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 1,220 each
   * - 3, 6
     - ``clk``
     - 1,221 each
   * - 7
     - ``axil_clk``
     - 59

``scan_in[i]`` starts chain ``i`` and ``scan_out[i]`` ends it. The scan ports are timed
against the tester at 2.0 ns in and out. The functional views hold no arc for
``scan_in``, ``scan_en`` and ``test_mode``. The chip times shift through the block with the
shift-mode models (``bdet_shift_*.lib``), which are written from the shift constraints
with ``test_mode`` held high and ``scan_en`` left free. ``scan_en`` changes between shift
and capture, so the models give it setup and hold arcs to every scan mux at the shift
clock, while ``test_mode`` is static through a test and has no arc. Sign-off's shift mode
holds both high (setup +1.262 ns at slow, hold +0.107 ns at fast, signoff-04).

Memory test
-----------

The chip's memory-test controller runs on ``clk`` and drives the SRAMs through the
``bist_*`` pins. The SRAMs are numbered 0 to 7 as in the interface specification (section
Ports).

* ``bist_en`` passes four register stages. For each edge that samples a change of
  ``bist_en`` (``B0``), every ``bist_men`` bit must be sampled low from ``B0 - 2`` to
  ``B0 + 2``, and the first access may be sampled at ``B0 + 3``.
* A write sampled at edge ``e`` is written at ``e + 1``. A read sampled at ``e`` gives its
  data on ``bist_dout`` for the edge ``e + 4``. ``bist_sel`` is sampled at ``e + 2`` and
  must stay steady from the read until then.
* After ``bist_en`` falls the SRAMs are swept and the datapath runs again at ``B0 + 259``.
  Hits are then held off for the warm-up of 84 time steps (about 156 us).

Port budgets
------------

The block's constraints assume an ``sg13g2_buf_4`` driving every input and 20 fF on every
output. Each external delay below is the time that the chip may use outside the block,
counted from the block's mean clock arrival, with 0.22 ns of setup and 0.05 ns of hold
uncertainty and 5% on-chip variation.

The boundary check reads each corner's timing model alone, as the chip's timer would, sets
the clocks and these budgets and reports setup and hold at every port. Every port meets
its budget at every corner. The table gives the worst slack of each interface (ns,
handoff-03).

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 9 9 10 10 10 10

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
     - 1.351
     - 2.421
     - 3.013
     - 0.312
     - 0.164
     - 0.076
   * - ``s_axis_tready``
     - ``clk``
     - 2.9
     - 2.777
     - 3.301
     - 3.595
     - 0.721
     - 0.391
     - 0.217
   * - ``m_axis_*`` out
     - ``clk``
     - 3.3
     - 2.684
     - 3.089
     - 3.310
     - 0.251
     - 0.114
     - 0.043
   * - ``m_axis_tready``
     - ``clk``
     - 3.3
     - 0.777
     - 1.891
     - 2.519
     - 0.742
     - 0.425
     - 0.250
   * - ``s_axil_*`` in
     - ``axil_clk``
     - 7.3
     - 3.475
     - 4.843
     - 5.618
     - 0.349
     - 0.194
     - 0.102
   * - ``s_axil_*`` out
     - ``axil_clk``
     - 7.3
     - 5.688
     - 6.220
     - 6.520
     - 0.316
     - 0.176
     - 0.097
   * - ``bist_*`` in
     - ``clk``
     - 3.6
     - 1.375
     - 2.166
     - 2.613
     - 0.311
     - 0.163
     - 0.081
   * - ``bist_dout``
     - ``clk``
     - 3.6
     - 2.021
     - 2.554
     - 2.858
     - 0.277
     - 0.146
     - 0.077
   * - ``scan_out``
     - both
     - 2.0
     - 3.398
     - 4.029
     - 4.384
     - 0.394
     - 0.207
     - 0.098

The worst setup slack is on ``m_axis_tready`` (+0.777 ns at slow), whose input buffer is
a delay cell of 0.63 ns at slow, and the worst hold slack on ``m_axis_tdata[37]`` (+0.043 ns
at fast, handoff-03). With the router's extraction the views read +0.760 and +0.066 ns
(handoff-02), so the clock latency that sign-off's extraction adds leaves the chip 23 ps
less hold at that port. The netlist, timed on the router's extraction with the stand-alone
constraints, read every port within 14 ps of the timing models (handoff-02).

``scan_out`` is timed here at the functional clocks, which is stricter than shift at
50 MHz.

The same check reads each shift-mode model with both clocks at 50 MHz, ``test_mode`` high,
the scan ports at 2.0 ns and every other port at its functional budget. Every port meets
its budget at every corner (ns, handoff-03).

.. list-table::
   :header-rows: 1
   :widths: 24 12 9 9 9 9 9 9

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
     - 16.122
     - 16.781
     - 17.163
     - 0.349
     - 0.185
     - 0.071
   * - ``scan_en``
     - both
     - 13.645
     - 15.153
     - 16.057
     - 0.617
     - 0.268
     - 0.077
   * - ``scan_out``
     - both
     - 16.125
     - 16.757
     - 17.112
     - 0.394
     - 0.207
     - 0.098
   * - other ports
     - both
     - 8.929
     - 10.298
     - 11.073
     - 0.251
     - 0.114
     - 0.043

The other ports keep the hold slack of the functional mode, since the shift mode changes
only the clock period and the scan muxes. The resets have no budget, since they are asynchronous. Ports that carry nothing
(sample bits outside I and Q, reserved report bits, the protection and strobe inputs,
write data above bit 9, and the response codes) have no arc.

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
  clock pins of the timing models are clock pins of the abstract (run trial-01).
* ``make check-parasitics`` holds every net's total resistance and capacitance in the
  views' SPEF to sign-off's within 1% at each corner, and each clock's mean arrival in the
  views to sign-off's within 20 ps. It rejects a SPEF with the resistors of ``clk`` cut to
  a quarter and 2% more capacitance on one clock net (``make check-parasitics-bad``).

What sign-off did not check
---------------------------

* The SRAMs are the kit's black boxes in DRC and LVS.
* The kit's extra DRC rules and its density rules are not part of sign-off (signoff-04).
  Each ran once on route-01 (decks-01) and once on route-04 (decks-02). The extra rules
  gave no marker, and the density rules failed as they must on an unfilled block. With
  fill, Metal2 and Metal3 windows still fail (fill-01, under Floorplan).
* Fill was timed by our own script as grounded metal (fill-01), not by sign-off, and
  floating fill was not extracted.
* The drop is static, with ideal supplies on the TopMetal1 straps, and the power has no
  glitches.
* The block's views were not checked by the sign-off command beyond their equality with
  the rebuilt ones. The parasitics check above compares them with sign-off's extraction
  and clock arrival.
* The block has 40,424 standard cells against the estimated 31,000 (run synth-lanes6),
  which stands in ``signoff/pending`` as a departure from the specification's targets.
