Gloucester-BDET integration notes
=================================

Gloucester-BDET is the multicarrier burst detector of the gateway's receive SoC, delivered
as one flat hard macro, ``bdet``, in IHP SG13G2. It runs on ``clk`` at 137.5 MHz with its
registers on ``axil_clk`` at half that rate, takes samples on the west edge, gives reports
and serves AXI4-Lite on the east edge, and has its clocks, resets, scan and memory-test
pins on the south edge. These notes are for the chip team that places it. What is seen at
each port and register is specified in the interface specification, which these notes
do not repeat.

Every figure names the run that made it. The layout is that of run route-01, signed off in
signoff-02, and the views and their checks come from run handoff-01. Views rebuilt from a
later layout replace these figures, and ``make handoff`` prints them again.

Views
-----

``make handoff`` writes every view from the signed-off layout into ``build/handoff/`` and
then runs the two checks described under Checks below. ``make views`` writes the views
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
``fast_1p32V_m55C``). The parasitics are the router's extraction with the wire
capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off scales it. The timing
models hold the arcs without on-chip variation, so the chip's timer derates them like
any other cell. Each arc has an early and a late timing group, and the early one carries
an ``sdf_cond``.

The stand-alone constraints need nothing outside these files. The block's own
constraints count every port delay from the mean clock arrival at its registers. In the
stand-alone files that arrival is a number, so there is one file for each mode and
corner. An input delay holds the late mean arrival for setup and the early one for hold,
and an output delay the other way round. Timed on the netlist, they give the same input
slack as the block's constraints (within 1 ps) and up to 0.15 ns less output slack, since
a number earns no credit for the clock path that the output register shares with the
reference register (handoff-01).

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value (route-01)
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
  every pin lies on a chip track.
* Within 10.08 um of the west and east edges and 10.71 um of the south and north edges
  the block holds only its pins and the wires that leave them, so it needs no halo for
  its own rules. Its pins sit on every second track, so we recommend a placement halo of 10 um along the
  west, east and south edges, to let the chip's router reach each pin on its own track.
  The north edge has no pins and may abut.

Pins
----

.. list-table:: Pins by interface (route-01, handoff-01)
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

Each pin is a 0.20 x 0.72 um rectangle that touches its edge. The abstract gives every pin
its antenna areas, which the chip's router needs for the wires that it brings to them.

Supply
------

The block has one supply, ``VDD`` (1.2 V typical) and ``VSS``. Its pins are its own
TopMetal1 straps, which run upright over the whole core.

.. list-table:: TopMetal1 straps (route-01)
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
connected, because the block's drop below assumes it.

**IR drop.** The block's own share of the static drop is the specification's 2% per rail.
Sign-off measured 0.30% (3.58 mV) on ``VDD`` and 0.23% (2.71 mV) on ``VSS``, with ideal
supplies on all 28 straps of each rail (signoff-02). The drop of the chip's grid up to the
straps adds to it, so the chip's grid may use its own budget less the block's 2%.

**Power.** On the sustained workload at the typical corner the block draws 94.7 mW, about
79 mA at 1.2 V (internal 74.4 mW, switching 20.3 mW, of which clock 30.1 mW and SRAMs
14.5 mW). Leakage at the typical corner is 0.014 mW. The activity comes from a simulation
without cell delays, so glitch power is not included (signoff-02).

**Fill.** The standard-cell rows are filled with the kit's plain fill cells. The layout
holds no metal or active density fill, and the density rules were not checked. Fill
over the block must be added with the chip's fill. Its coupling to the block's wires was
not part of the block's sign-off.

Clocks
------

``clk`` and ``axil_clk`` come from one source. ``axil_clk`` is the chip's synchronous
divide-by-two of ``clk``, with its rising edges on every other rising edge of ``clk``.
The block times the two as one pair and has no synchronizer between them, so the two
clock pins must stay within 0.1 ns of each other at every corner. The divider must not
change the phase of ``axil_clk`` while either domain is out of reset.

The chip's tree should bring its own registers that talk to the block to the block's
mean arrival, because the port budgets count from there.

.. list-table:: Clock arrival at the block's registers after its pin (ns, handoff-01)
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
     - 2.063
     - 1.938, 2.188
     - 1.199
     - 2.446
     - 2.131
   * - ``clk``
     - typ
     - 1.280
     - 1.200, 1.361
     - 0.741
     - 1.528
     - 1.355
   * - ``clk``
     - fast
     - 0.835
     - 0.780, 0.890
     - 0.475
     - 1.014
     - 0.912
   * - ``axil_clk``
     - slow
     - 0.583
     - 0.547, 0.618
     - 0.544
     - 0.624
     - 0.598
   * - ``axil_clk``
     - typ
     - 0.360
     - 0.337, 0.382
     - 0.335
     - 0.385
     - 0.376
   * - ``axil_clk``
     - fast
     - 0.232
     - 0.217, 0.247
     - 0.215
     - 0.249
     - 0.248

The mean is that of the rising-edge flops, with the buffer that the constraints assume
at the pin. Early and late are the same mean with the 5% derates. The earliest arrivals
of ``clk`` are the SRAM clock pins, which the tree takes early for their hold. The last
column is sign-off's figure (signoff-02). Sign-off extracts its own parasitics, with
which the mean arrival comes out 3 to 9% later than with the router's extraction that the
views use.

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

.. list-table:: Scan chains (place-07, flushed on the final netlist in signoff-03)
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
``scan_in``, ``scan_en`` and ``test_mode``, so shift timing rests on the shift-mode
constraints and on sign-off's shift mode (setup +0.724 ns at slow, hold +0.087 ns at fast,
signoff-02).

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
handoff-01).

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
     - 1.703
     - 2.627
     - 3.156
     - 0.304
     - 0.172
     - 0.104
   * - ``s_axis_tready``
     - ``clk``
     - 2.9
     - 2.685
     - 3.266
     - 3.591
     - 0.757
     - 0.419
     - 0.234
   * - ``m_axis_*`` out
     - ``clk``
     - 3.3
     - 2.524
     - 3.009
     - 3.276
     - 0.436
     - 0.232
     - 0.121
   * - ``m_axis_tready``
     - ``clk``
     - 3.3
     - 0.724
     - 1.846
     - 2.512
     - 0.282
     - 0.171
     - 0.101
   * - ``s_axil_*`` in
     - ``axil_clk``
     - 7.3
     - 3.841
     - 5.108
     - 5.810
     - 0.329
     - 0.184
     - 0.098
   * - ``s_axil_*`` out
     - ``axil_clk``
     - 7.3
     - 5.869
     - 6.332
     - 6.593
     - 0.420
     - 0.241
     - 0.142
   * - ``bist_*`` in
     - ``clk``
     - 3.6
     - 1.425
     - 2.214
     - 2.647
     - 0.324
     - 0.175
     - 0.076
   * - ``bist_dout``
     - ``clk``
     - 3.6
     - 1.848
     - 2.502
     - 2.874
     - 0.378
     - 0.198
     - 0.102
   * - ``scan_out``
     - both
     - 2.0
     - 3.283
     - 3.993
     - 4.392
     - 0.449
     - 0.243
     - 0.134

``scan_out`` is timed here at the functional clocks, which is stricter than shift at
50 MHz. The resets have no budget, since they are asynchronous. Ports that carry nothing
(sample bits outside I and Q, reserved report bits, the protection and strobe inputs,
write data above bit 9, and the response codes) have no arc.

Checks
------

``make handoff`` runs two checks of its own on the views, and each must also reject a bad
input (``make check-abstract-bad``, ``make check-boundary-bad``).

* ``make check-abstract`` holds the abstract to the specification and the layout: the die
  equals the layout's, every signal pin touches the edge of its interface on a layer no
  higher than Metal5, the supply pins are exactly the layout's TopMetal1 straps, Metal1 to
  TopMetal1 are obstructed over the die, nothing of the abstract or the layout lies on
  TopMetal2, and the pins equal the ports of both netlists and of every timing model.
* ``make check-boundary`` gives the port table above for each corner.

What sign-off did not check
---------------------------

* The SRAMs are the kit's black boxes in DRC and LVS.
* The kit's extra DRC rules and its density rules were not run (signoff-02).
* The drop is static, with ideal supplies on the TopMetal1 straps, and the power has no
  glitches.
* The block's views were not checked by the sign-off command beyond their equality with
  the rebuilt ones. The boundary figures above rest on the router's extraction, and
  sign-off's own extraction gives a clock latency 3 to 9% longer.
* Two departures from the specification's targets stand in ``signoff/pending``: Metal5
  straps lie only across the SRAMs (run pdn-01), and the block has 40,424 standard cells
  against the estimated 31,000 (run synth-lanes6).
