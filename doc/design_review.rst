Design review
=============

The specification was reviewed before design work, and that review found DR-01 to DR-11.
A second review of the fixed specification found SR-01 to SR-05. The clock gating plan of
release 1.4 (specification, section Clocking) changed the clock structure, so it was
reviewed once more before its RTL, from the requirements, the specification and the plan
alone, and that review found CG-01 to CG-08. The running column sums of release 1.5
(specification, section CFAR) and the rule for ``bist_dout`` in the interface
specification were reviewed in the same way, from the requirements and the two
specifications, and that review found RS-01 to RS-07. The gate on the memory-test
registers was reviewed apart, and that review found BG-01 to BG-07. The spare cells and
the metal ECO stage of release 1.6 (specification, section Spare cells) were reviewed from
the requirements, the specification and the plan alone, before the stage was committed,
and that review found SP-01 to SP-20. Every finding is fixed in the specification. A
finding stays open until the bench run or layout check named here passes. Bench runs are
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - combiner window not filled at the start of a pass
     - blocking
     - two more reads in slots 57 to 63
     - ``test=drift``
   * - DR-02
     - SRAM collisions at uneven sample spacing
     - serious
     - slots on a four-cycle phase, offsets distinct modulo 4
     - ``test=gaps``
   * - DR-03
     - BIST entry and exit break the SRAM rules
     - blocking
     - ``bist_en`` holds the datapath in restart
     - ``test=bist``
   * - DR-04
     - clustering drops a lone hit
     - serious
     - compare only with hits, now the cluster table
     - ``test=cluster``
   * - DR-05
     - ``axil_rst_n`` alone clears the counters
     - serious
     - ``axil_clk`` reset brought into ``clk``
     - ``test=resets``
   * - DR-06
     - rotated SRAM cannot reach the grid
     - serious
     - every SRAM R0 or MX
     - placement run, sign-off grid and macros
   * - DR-07
     - combiner band too dense for zero overflow
     - serious
     - 380 um band and a placement region
     - placement run
   * - DR-08
     - SRAM input hold understated
     - serious
     - clock advance from data and mask hold
     - clock tree run
   * - DR-09
     - correlator state does not fit 64 bits
     - minor
     - 15-bit products, 18-bit sums
     - ``test=fullscale``
   * - DR-10
     - CFAR scale without a binary point
     - minor
     - scale with four fractional bits
     - ``test=scale``
   * - DR-11
     - warm-up too short
     - minor
     - 84 time steps
     - ``test=warmup``
   * - SR-01
     - CFAR reference window includes the burst
     - serious
     - whole columns outside a guard of four
     - ``test=workload``, ``test=scale``
   * - SR-02
     - several reports for one group of hits
     - serious
     - connected hits merged, one report each
     - ``test=cluster``
   * - SR-03
     - CFAR sums rest on undefined masked write-through
     - serious
     - four subbands per word, plain reads, one full write
     - ``test=workload``
   * - SR-04
     - sweep starts while the SRAMs are still in BIST mode
     - blocking
     - four ``bist_en`` stages, sweep after two idle cycles
     - ``test=bist``
   * - SR-05
     - BIST withdraws a pending report
     - serious
     - FIFO and ``m_axis`` register kept through BIST
     - ``test=bist``, ``test=backpressure``

   * - CG-01
     - hold multiplexers removed, scan netlist below the floorplan check's 47.5%
     - blocking
     - outline kept, utilization held from above only
     - ``make check-floorplan``
   * - CG-02
     - a bank whose restart value differs from its reset value
     - serious
     - every cleared bank listed with both values, all equal
     - bank table, ``make revision-compare``
   * - CG-03
     - counters that ``restart`` clears keep their count after BIST
     - serious
     - ``clear_enable`` in the enable of every cleared bank
     - ``test=bist``, ``make revision-compare``
   * - CG-04
     - an enable that misses a load or adds one, seen only at a report
     - serious
     - enables taken from the original load conditions, ports compared with release 1.3
       in every cycle
     - ``make revision-compare``
   * - CG-05
     - SRAM read data register closed during BIST reads
     - serious
     - enable is ``read_pending``, which covers BIST reads
     - ``test=bist``, ``make revision-compare``
   * - CG-06
     - gates on banks that load in most cycles, and figures that do not add up
     - minor
     - such banks stay on ``clk``, power from measurement
     - run power-01
   * - CG-07
     - no bound on gated against free arrival, SRAM advance counted from the mean
     - minor
     - gated branch means within 0.05 ns of the free mean, hold on every SRAM pin reported
     - clock tree stage, sign-off
   * - CG-08
     - FIFO pop enable uses ``m_axis_tready`` in the same cycle
     - minor
     - exception stated, covered by the port budget
     - sign-off ``slack``
   * - RS-01
     - ``bist_dout`` after ``rst_n`` and after a session is neither a test read nor a
       functional read
     - serious
     - ``bist_dout`` defined at every edge from the read-data registers, the chip's
       guarantee given apart
     - ``make revision-compare``
   * - RS-02
     - a read of several SRAMs at once, then checked one by one through ``bist_sel``, lost
       its guarantee
     - serious
     - guarantee per SRAM, up to ``F + 3``, for reads with ``bist_wen`` low
     - ``make revision-compare`` (reads of several SRAMs in its sessions)
   * - RS-03
     - an upset in the macro or the store offsets a running sum until the next restart
     - serious
     - group ``n mod 16`` rebuilt from the macro in every row, so an error lasts at most
       32 rows
     - ``make cfar-upset``
   * - RS-04
     - rule missing from the integration notes, test reads with ``A_BIST_EN`` low not
       covered
     - minor
     - integration notes list the guarantee, requests outside ``A_BIST_EN`` load nothing
     - ``make revision-compare`` (random ``bist_men`` outside sessions)
   * - RS-05
     - the schedule table leaves the row of group 15's accesses open
     - minor
     - accesses named by the group's own row and the item's subband
     - wrapper assertion, ``make bench``
   * - RS-06
     - utilization and reset pin count not measured
     - minor
     - floorplan measures the scan netlist; reset figures marked as release 1.4's
     - ``make place``, ``make check-floorplan``
   * - RS-07
     - reason for an RTL change after freeze not given
     - minor
     - power goal, release 1.4's measured and estimated power given in Area and outline
     - sign-off power, run cfar-02
   * - BG-01
     - memory enables held high between sessions, cleared before ``A_BIST_EN`` rises only by
       a load through a new pin-to-gate path
     - serious
     - fourth stage left out of the enable, so the last load samples the quiet window and
       every ``A_BIST_MEN`` is 0 while ``A_BIST_EN`` is low, asserted in each wrapper; pin path
       estimated
     - ``test=bist``, ``make revision-compare`` and ``make revision-compare-gate-broken``,
       sign-off ``slack``
   * - BG-02
     - reset term of the enable without a function, ``rst_n`` into a gate enable
     - serious
     - term kept, since the port term would open the gate in reset; its function, source
       and timing in both modes stated
     - ``make clock-gate-bench``
   * - BG-03
     - session restarted at edge 3 after ``rst_n`` with no controller rule
     - serious
     - edge 3 is the ``B0`` of a new session, with the rules of a rising ``bist_en``
     - ``make revision-compare``, whose cut sessions now also keep ``bist_en`` high through
       ``rst_n``
   * - BG-04
     - interface wording read two ways (reset count, back-to-back sessions, edge names,
       ``bist_sel`` broadcast)
     - minor
     - wording fixed, one edge name in both notes
     - none needed
   * - BG-05
     - plan statements left behind (gated bank rule, port timing, RTL freeze)
     - minor
     - exception, gate enables from ports and the change after release 1.4 recorded
     - none needed
   * - BG-06
     - the macro property that the change rests on is not listed
     - minor
     - added to SRAM dependencies with the kit's description, every user of the bank
       qualified by ``A_BIST_EN``
     - wrapper assertion in every bench run
   * - BG-07
     - bank unknown in a four-state simulation until its first session
     - minor
     - none needed: the reset takes effect when the synchronizer output first falls,
       now stated
     - ``make sim`` with the wrapper assertion
   * - SP-01
     - the released base is rebuilt, not kept, so an ECO could land on a base that differs
       from the one on silicon
     - blocking
     - the released GDS's base layers are held to a committed digest, checked before the
       metal ECO stage starts
     - the digest check at the start of ``make metal-eco`` and ``make base-compare-bad``
       (run eco-trial-01)
   * - SP-02
     - a 10-bit ``axil_clk`` field with two ``axil_clk`` clusters (4 flops)
     - serious
     - five ``axil_clk`` clusters beside the register block, ``clk`` clusters beside them
       for the shadows
     - spare list of run spares-01
   * - SP-03
     - band clusters on the grid's rows lie along the quad SRAMs' pin edges
     - serious
     - three rows of the band's own between the halos; spares inserted before legalization,
       so the overflow measured at placement sees them
     - placement report, combiner overflow 0 (run spares-01)
   * - SP-04
     - order of spares, chains and reset tree unstated; a spare flop off the chains
     - serious
     - order stated (spares, chains, reset tree, legalization); scan flush and four-state
       check on the base and on the trial's netlist
     - ``make scan-shift`` and ``make reset-state`` on both (runs spares-01, eco-trial-01)
   * - SP-05
     - one delay cell for two spare flops
     - serious
     - two delay cells a cluster, fallback order stated
     - sign-off hold at fast on the trial (run eco-trial-01)
   * - SP-06
     - a long ECO wire through the band, its antenna and the router's room
     - serious
     - router may move untouched wires on Metal1 to Metal5, counted by ``frozen``; jumpers
       first, then a diode at the receiving pin; two diodes a cluster
     - sign-off ``routing``, ``antenna`` and ``frozen`` on the trial; a 300 um wire was not
       tried
   * - SP-07
     - the reach ignores the fill's capacitance and routes around SRAM rows
     - serious
     - ECO nets keep the clock nets' fill gaps; length over an SRAM row taken as routed
     - ``make fill-timing`` on the trial (run eco-trial-01)
   * - SP-08
     - fill redrawn on TopMetal1 changes a mask beyond Metal5; the layer comparison missed
       layers above Metal1
     - serious
     - Metal1 to Metal5 fill redrawn, TopMetal1's and the base layers' fill copied from the
       release; every layer but Metal1 to Metal5 and Via1 to Via4 compared
     - ``make base-compare`` and its bad input (run eco-trial-01)
   * - SP-09
     - fill limits near their bars after an ECO
     - serious
     - ECO nets keep clock gaps; fill timing and density rules rerun on the changed layout
     - ``make fill-timing`` and ``make drc-density`` on the trial
   * - SP-10
     - the spare flops' power not given
     - minor
     - spares form a group of their own in the power by unit; exemption from the gating
       plan stated
     - ``make power-units`` (run signoff-19)
   * - SP-11
     - a hold multiplexer and two gates leave 28 um of reach in the combiner; tap loads
     - serious
     - reach given for three gates as well; distances listed by the stage; sign-off's
       timing judges
     - sign-off ``slack`` on the trial; a gated combiner register was not tried
   * - SP-12
     - cells along the channelizer history's pin edge beyond their unit's reach
     - serious
     - grid points move up to 80 um to reach the SRAMs' edges; reach measured per unit
     - ``make spare-reach`` in CI, and its bad input
   * - SP-13
     - count, area and utilization with spares not given
     - serious
     - stated: 126 clusters, 3,150 cells, 45,266 um\ :sup:`2`, 1.54% of the core beside
       the scan netlist's bound
     - placement report of run spares-01
   * - SP-14
     - inputs left open when old logic is cut off
     - serious
     - no input is cut off: only a register's or port's input moves to the patch's net;
       unused spare inputs stay tied; a tie-high in each cluster
     - sign-off ``structure`` and ``lvs`` on the trial
   * - SP-15
     - spare flops resized by repair (seen: one to drive 2 at placement)
     - serious
     - spare flops ``dont_touch`` but for the tree builder's run, tie nets too
     - ``make spare-reach`` counts complete clusters on the final layout
   * - SP-16
     - used spares and unused spare flops in ``equiv`` and ``rtl``
     - serious
     - used spares keep their names; tried on the trial as they are
     - sign-off ``equiv`` and ``rtl`` on the trial (run eco-trial-01)
   * - SP-17
     - patch nets of the resynthesized netlist need not exist in the released one
     - serious
     - patch found by simulation signatures down to released nets of the same function,
       checked again on new patterns; used spares' distances listed
     - ``make metal-patch-broken``, sign-off ``equiv`` and ``rtl`` on the trial
   * - SP-18
     - reach table off its formula, fill counted unclearly
     - minor
     - recomputed and rounded down; slacks without fill, fill's 150 ps apart
     - none needed
   * - SP-19
     - spare flop named as the scan netlist's flop; 8-bit decode short of an inverter
     - minor
     - ``sg13g2_sdfrbp_1`` named as a spare-only master; decode stated with the inverter
     - none needed
   * - SP-20
     - the new stage's name clashes with the layout's ECO stage; the overflow figure
       cannot be measured after a metal ECO
     - minor
     - named the metal ECO stage, a real change's patch in ``eco/``; overflow stays the
       released one
     - none needed

Status
------

Every bench run named in the table passes in the sign-off run signoff-04, which also
passes the grid and macros checks on every SRAM (DR-06). The placement of run route-04
shows no global-route overflow in the combiner region, and the check repeated at 10 lanes
(run place-lanes10) shows none either (DR-07). After the clock tree of run route-04 the
worst hold slack on an SRAM data pin is +0.56 ns at the slow corner and +0.28 ns at the
fast one, with every mask and test pin above that, and each SRAM's clock leads the
registers' mean by its advance at both corners (DR-08, runs cts-02 and route-04). For SR-03 the CFAR issues only plain
reads and full-word writes, and each SRAM wrapper asserts one request per cycle, so a
write-through (a read and a write together) would stop the bench.

For BG-01 to BG-07, run bist-01 passes every bench run in Verilator and in the four-state
simulator with the wrappers' new assertion, the clock gate bench with the new gate, the
release compare on three seeds (each holding ``bist_en`` through at least two resets) and
its two broken copies, and sign-off's lock, design, bench, coverage and mutants checks.
Without the reset term of the enable the clock gate bench fails on the new gate (BG-02).
On the routed layout of run bist-01 sign-off's ``slack``, ``clocks`` and ``electrical``
checks pass, and the path from the ``bist_en`` pin to the gate meets its setup with
+0.57 ns at slow, the block's worst in functional mode (BG-01). That layout was not
filled and had no whole sign-off. On release 1.5's layout the block's worst functional
setup at slow is +0.906 ns on the port paths of ``s_axis_tvalid``, so the path to the gate
keeps more than that (run signoff-17).

DR-01 Combiner window
---------------------

At subband 0 of time step ``n``, lag ``L`` needs subbands 0 to ``L - 1`` of time step ``n - 8L``,
which no read of slot 0 brings. A zero-drift burst in subband 0 was summed with seven
stale entries. The combiner now reads the next time step's diagonal in slots 57 to 63 into
the positions beyond subband 63. ``test=drift`` runs bursts at drift -1, 0 and +1 whose
tracks end in subbands 0 to 6 and 57 to 63, compared with the model.

DR-02 SRAM collisions
---------------------

With a read at slot offset ``a`` and a write-back at ``a + 5``, a sample arriving five cycles
after the last one put two requests on one single-port macro. Samples are now accepted
only in phase 0 and the offsets on each macro are distinct modulo 4. ``test=gaps`` uses
random gaps of 0 to 15 cycles, and every SRAM wrapper asserts one request per cycle.

DR-03 BIST entry and exit
-------------------------

``bist_en`` reached ``A_BIST_EN`` through one register while two SRAMs are busy in every
cycle, against the rule of no access around an ``A_BIST_EN`` change, and test data flowed
on as reports. ``bist_en`` now holds the datapath in restart and exit runs the sweep and
warm-up. ``A_BIST_EN`` nets carry a ``set_max_delay``. ``test=bist`` toggles ``bist_en`` at full
rate, during the sweep and right after ``rst_n``, with a wrapper assertion on the rule.

DR-04 Lone hit
--------------

With metrics 100 at subband 20 and 101 at subband 21, and only 20 a hit, the 3 x 3 peak
test compared 20 with a cell that was no hit and gave no report. The fix compared only
with hits and is now replaced by the cluster table (SR-02). ``test=cluster`` contains this
case and expects a report at subband 20.

DR-05 Counter clear on an ``axil_clk`` reset
--------------------------------------------

After one clear the toggle and its ``clk``-side copy were both 1, and ``axil_rst_n`` alone
returned the toggle to 0, which looked like a clear. The ``axil_clk`` reset now reaches the
``clk`` domain through a synchronizer, and while it is active the copy follows the toggle.
``test=resets`` applies one, two and three clears, then each reset alone at minimum length,
at both ``clk`` phases and in the cycle of a clear write.

DR-06 Rotated SRAM
------------------

Rotated onto the west edge, the channelizer history's Metal4 supply stripes ran parallel
to the Metal5 straps. Every SRAM is now R0 or MX and the channelizer history sits at the
west end of the south edge. The placement run checks the grid after its creation, and
sign-off's grid and macros checks cover it.

DR-07 Combiner density
----------------------

About 182,000 um\ :sup:`2` of combiner cells filled 56% of a 260 um band, over 70% with
keep-outs. The band is now 380 um and a placement region holds the combiner in it. Every
placement run reports global-route overflow over the combiner region, once also at
``LANES = 10``.

DR-08 SRAM hold
---------------

The first specification sized the clock advance from the address hold (0.85 ns), while data and mask need
up to 1.02 ns at the slow corner, which left 1,664 data and mask pins about 0.17 ns short.
The advance now comes from the data and mask values of each SRAM and corner (the
specification, section Clocking). Each SRAM's clock branch climbs the tree, with
repeaters on long branches, until that advance is met at slow and fast (run cts-02), and
the clock tree run reports hold slack at slow and fast on every SRAM data, mask and BIST
pin.

DR-09 Correlator widths
-----------------------

16-bit products need 19-bit sums, and ``28 + 2 x 19`` bits do not fit the 64-bit state word.
Products are requantized to 15 bits and the sums keep 18, which is exact. ``test=fullscale``
drives a full-scale carrier with saturating products.

DR-10 CFAR scale
----------------

An integer scale allowed thresholds of 1, 2 or 3 times the mean only, and at 1 about half
the noise cells were hits. The scale now has four fractional bits. ``test=scale`` sweeps
noise-only input from 1.0 to 2.0 in steps of 1/16 and compares the hit counts with the
model.

DR-11 Warm-up
-------------

A decision rests only on samples after the reset from row 82, and clustering looks one row
further, so the first value of 72 let noise give false hits on low reference sums. Hits are now
suppressed up to row 84 after ``rst_n`` and after BIST. ``test=warmup`` counts hits in the
first 100 time steps after each reset and after BIST exit.

SR-01 CFAR reference window
---------------------------

The first specification left the reference window open, so a window next to the cell under
test took in the burst's own metrics, which spread over neighbouring subbands through the
filter and the drift tracks. A strong burst then raised its own threshold. The reference
is now the whole 16-row columns with ``5 <= |s - k| <= 12``, which excludes the own column
and a guard of four subbands. ``test=workload`` and ``test=scale`` compare every decision
with the model.

SR-02 Several reports for one burst
-----------------------------------

With the DR-04 rule, one row with hits of metric 100, 90, 95, 90 and 100 at subbands 20 to
24 gave three reports (20, 22 and 24) for one burst. Connected hits are now merged in an
eight-entry table that closes a cluster when a row adds nothing or after 256 rows, with one
report per cluster. ``test=cluster`` covers this case, merging from both sides, a full table
and the 256-row close.

SR-03 Masked write-through
--------------------------

The CFAR column was read with a masked write-through, whose returned word the datasheet
does not define for masked bits, although the kit's model returns the merged word. A
simulation would pass while silicon could return wrong column sums. A word now holds four
subbands of one time step, and each group takes 15 plain reads and one full write. No
write-through is used anywhere. ``test=workload`` compares every decision with the model.

SR-04 Sweep during BIST mode
----------------------------

With ``A_BIST_EN`` on the second stage and the enables on the first, the sweep started in
the cycle in which ``A_BIST_EN`` fell, breaking the SRAM rule and leaving the first words
unswept. The datapath is now held while any of four stages is high, so the sweep starts
after ``A_BIST_EN`` has been low for two full cycles. ``test=bist`` runs with the wrapper's
assertion on the rule.

SR-05 Report withdrawn by BIST
------------------------------

Taking ``bist_en`` as a datapath reset also cleared the output register, so a report with
``m_axis_tvalid`` high vanished without ``m_axis_tready``, which breaks AXI4-Stream rules. The
report FIFO and the output register are now reset by ``rst_n`` only and drain during BIST.
``test=bist`` raises ``bist_en`` with reports waiting and ``m_axis_tready`` low, and
``test=backpressure`` holds ``m_axis_tready`` low until reports are dropped.

CG-01 Utilization after the hold multiplexers go
------------------------------------------------

About 4,500 registers lose their hold multiplexer and some 100 gates come in, which takes
roughly 38,000 um\ :sup:`2` out of the scan netlist, 1.3 points of utilization. The
floorplan check held the netlist to 48% within 0.5 points in both directions, so it would
fail although the netlist fits the outline better than before. The outline of release 1.3
is kept, because the chip has integrated its abstract. The check now holds the outline
exactly and the utilization from above only (specification, section RTL freeze).

CG-02 Clear value against reset value
-------------------------------------

``clear_enable`` is low in the one cycle after reset in which ``restart`` is high, so a bank
that ``restart`` clears keeps its reset value there. That is only right where the reset
value equals the clear value. Each cleared bank is listed with both values in the
specification, where they must be equal. ``make revision-compare`` runs each reset
alone, in mid-traffic, against the RTL of release 1.3.

CG-03 Counters after a BIST session
-----------------------------------

A position or frame counter that ``restart`` clears, on a gate opened only by its item
pulse, would keep its count through a BIST session and misalign every later frame. Each
such bank has ``clear_enable`` in its enable. ``test=bist`` compares every report after a
session with the model.

CG-04 Enables that miss a load
------------------------------

The bench compares reports only, so a gated bank that misses its last load at a slot
boundary, or takes an extra one, shows only where the value reaches a report. Examples
are the combiner's window heads, which take the prefetched entry one cycle after the
shift, and the CFAR's group assembly, which writes one part per item. Each enable is the
original load condition of its bank, and each part of a register that loads under its own
decode is a bank of its own. ``make revision-compare`` runs release 1.3's RTL and the new
RTL from one random stimulus, with gaps, backpressure, register accesses, BIST and resets,
and compares every output port in every cycle.

CG-05 Read data during BIST
---------------------------

A read data register gated by the functional read alone would never load in a BIST
session. Its enable is the wrapper's ``read_pending``, which follows the BIST read in BIST
mode. ``test=bist`` reads every SRAM back through ``bist_dout``.

CG-06 Banks that load in most cycles
------------------------------------

The polyphase accumulator loads on four edges of four, the CFAR column sums on 15 of 16
return cycles, and the read data registers of the channelizer history and the CFAR rows on
three of four and 15 of 16 cycles. A gate saves nothing on them, so they stay on ``clk``. A
hold multiplexer draws little while it holds, so its removal saves area rather than power.
The savings are those of the clock pins and of the leaf buffers below each gate, measured
in run power-01.

CG-07 Gated against free arrival
--------------------------------

A path from a free register into a gated one needs hold repair at fast once the gated
branch arrives 0.02 to 0.03 ns late, and the correlator state SRAM keeps only 0.02 ns of
advance over the mean. The tree stage reports the mean arrival of every gated branch
against the free registers at slow and fast and aims at 0.05 ns, and sign-off times hold on
every SRAM pin from the registers that launch into it.

CG-08 Enable from a port
------------------------

The report FIFO's pop decodes ``m_axis_tready`` in the same cycle, so its enable starts at
a port. The budget is the period less the 3.3 ns input delay of the interface, about 3 ns
to the latch, which sign-off times at every corner. The sample input's register takes
``s_axis_tvalid`` the same way, within that port's 2.9 ns.

RS-01 bist_dout outside a test read
-----------------------------------

With ``bist_sel`` at 7, ``bist_dout`` stays 0 after ``rst_n`` until the CFAR's first
functional read, and keeps the last test word after a session until the datapath reads
again. The first text called every value outside a test read a functional one. The
interface now defines ``bist_dout`` at every edge as the read-data register of the SRAM
selected at the edge before, cleared by ``rst_n`` and loaded two edges after each read of
its SRAM, and gives the chip's guarantee apart (RS-02). ``make revision-compare`` holds
every other value to release 1.4.

RS-02 Reads of several SRAMs at once
------------------------------------

A controller that reads all eight SRAMs in one access and then steps ``bist_sel`` through
them lost the value that release 1.4 promised, because the first text required a test read
of the selected SRAM to have reached ``bist_dout``. The guarantee now holds per SRAM, from
the read to the next read of that SRAM and up to edge ``F + 3``, for reads sampled with
``bist_wen`` low. The release compare's sessions now include such reads.

RS-03 Lasting error in a running sum
------------------------------------

A running sum keeps an error that enters it. A flipped bit 15 of a stored word adds up to
512 to a sum, which wraps near full scale and raises the threshold of 16 cells until the
next restart, where release 1.4 lost the error after 15 rows. Group ``n mod 16`` of every
row is now rebuilt from 15 reads of the macro and the group word, which costs 13 reads a
row (about 0.35 mW), so every group is rebuilt once in 16 rows and an error lasts at most
32 rows. The rebuild overwrites stage 0 at the return of step 15, one cycle before the
window reads it, so the decision timing is unchanged. ``make cfar-upset`` flips one bit of
a running sum in the workload run and checks the store against a shadow of the true sums.
The store was equal again 209 moves (13 rows) later, and a copy without the rebuild never
recovers. The requirements give no upset rate.

RS-04 Scope of the rule
-----------------------

The rule stood only in the interface. The memory-test list of the integration notes now
states the guarantee and the case of the CFAR rows. The interface also says that the test
port's requests are taken only while ``A_BIST_EN`` is high, so a ``bist_men`` bit outside a
session loads no register. The release compare now drives ``bist_men`` at random outside
its sessions, with the required two edges low around each ``bist_en`` change.

RS-05 Row of group 15
---------------------

Group 15 of row ``n`` is accessed in the slots of subbands 0 to 3 of row ``n + 1``. The
schedule table now names every access by its group's own row and by the subband of the item
in whose slot it falls.

RS-06 Measured area
-------------------

The utilization of release 1.5 was an estimate from the flop count (about 47.9%, with
about 0.6 point left under the 48.5% bound). The floorplan measures the scan netlist at
48.01% (run cfar-01), 0.49 point under the bound, and Area and outline gives that figure.
The reset pin count now names the 842 added registers, and the 5 ns reset reach stays
marked as release 1.4's figure until a layout of release 1.5 is checked.

RS-07 Reason for the change
---------------------------

The specification now gives the reason for changing the RTL after freeze: the workload
power goal of 65.0 mW at typical, against 58.13 mW measured by sign-off on release 1.4 and
about 66.5 mW when the SRAM accesses are counted as the wrappers make them (66.52 mW by the
count of run power-02). Release 1.5 draws 58.95 mW on the counted figure (run signoff-17).

BG-01 Memory enables between sessions
-------------------------------------

With the enable open for all four ``bist_en`` stages, the last load sampled the port at
``B0 + 3`` of the fall, where the controller may already raise a memory enable. The bank
then held it until the next session's ``B0``, and only the load at that edge, through the
path from the ``bist_en`` pin to the gate's latch, cleared it before ``A_BIST_EN`` rose.
The kit asks for ``A_BIST_MEN`` low in the cycle before and after each change. The enable
now leaves the fourth stage out, so the last load is at ``B0 + 2`` inside the quiet window
and every ``A_BIST_MEN`` is 0 whenever ``A_BIST_EN`` is low. Each wrapper asserts this.
The port term stays, so that the bank equals ungated registers from the rise's ``B0``,
and a late latch there leaves only held zeros. The plan gives the pin's place, the
distance to the BIST region and the budget from the mean ``clk`` arrival.

BG-02 Reset term of the enable
------------------------------

The term has a function. Without it, ``bist_en`` high in reset opens the gate, and the
gate passes edges while ``rst_n`` is low, against the rule that every enable is low from
the moment ``rst_n`` falls. ``make clock-gate-bench`` holds the clock, drops ``rst_n`` and
checks every gate's enable and gated clock, and its sessions run into its resets. The term
is the ``clk`` synchronizer's output, a register in functional mode. In shift mode it is
``rst_n`` through the bypass, under the reset bound of the constraints, while ``scan_en``
holds the gate open.

BG-03 Session through a reset
-----------------------------

A controller that keeps ``bist_en`` high through an ``rst_n`` pulse sees the stages
restart at edge 3, so ``A_BIST_EN`` rises after edge 4 and an access at edge 4 would fall
in the cycle of the change. The interface specification now makes edge 3 the ``B0`` of a
new session, with every ``bist_men`` bit low at edges 1 to 5, lists the case under
Requests that meet and adds it to the controller's rules. ``make revision-compare`` keeps
``bist_en`` high through some of the resets that cut its sessions and repeats the
session from edge 6.

BG-04 Interface wording
-----------------------

The loads are counted from edge 3 after the release of ``rst_n``, the falling table says
that the bank holds unless ``bist_en`` is sampled high again, the plan numbers edges with
the interface's ``B0``, and ``bist_sel`` is named as the read-back select only.

BG-05 Plan statements
---------------------

The gated bank rule names the exception, Port timing names the inputs that reach a clock
gate enable, the enable no longer uses ``clear_enable`` (so it is defined once), and
section RTL freeze records the change.

BG-06 Macro test pins while ``A_BIST_EN`` is low
-------------------------------------------------

The change rests on the macro ignoring its test pins while ``A_BIST_EN`` is low, which
the kit's description of the macros states (section Operation Tables) and its model
does. SRAM dependencies now lists it, and the plan lists every user of the bank with its
``A_BIST_EN`` qualifier: ``read_pending`` and the wrapper's assertion on test accesses.

BG-07 Four-state simulation
---------------------------

A register behind a closed gate takes its reset only on a falling edge of its reset
input. In a four-state simulation the synchronizer's output starts unknown and falls to 0
by the first ``clk`` edge of the reset, which resets the bank although its gate is
closed. ``make sim`` runs every bench run in the four-state simulator with the wrapper's
new assertion, which fails on an unknown memory enable.

