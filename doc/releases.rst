Gloucester-BDET releases
========================

A release of Gloucester-BDET is a commit of this repository from which ``make signoff``
and ``make handoff`` rebuild the signed-off layout, its GDS and the hand-off views. The
repository keeps no tags, so a release is named by its commit, and each stays buildable
from its commit with ``make signoff``.

We check every release twice. A clean clone of the commit rebuilds everything with
``make signoff`` (and ``make handoff`` from release 1.1 on), and ``signoff run
signoff/bdet.toml --release`` runs on the same layout in a folder of its own. Both gave
SIGNOFF PASS for every release below. As the release bars say for a block of over 10,000
cells, the release run leaves out the kit's extra DRC rules, and it does not run the
density rules, so both run apart on the same GDS.

========= ========= ============================================ =========================
Release   Commit    Layout and views                             Runs
========= ========= ============================================ =========================
1.7       b54957f   signoff-21 layout, five-bit entry metric     signoff-23, release-10
1.6       d10dca1   spares-01 layout with spare clusters         signoff-20, release-09
1.5       3fea9ce   signoff-17 layout, SRAMs counted in power    signoff-18, release-08
1.4       d15451e   signoff-12 layout, Metal4 fill of signoff-14 signoff-15, release-07
1.3       d5d20b7   signoff-10 layout, designed fill, bounded    signoff-11, release-05
1.2       da21cd0   signoff-08 layout, own fill, own RC          signoff-09, release-04
1.1       0518725   route-04, views on sign-off's parasitics     signoff-07, release-02
1.0       ec9cc7b   route-04, views on the router's extraction   signoff-05, release-01
========= ========= ============================================ =========================

The runs are the clean-clone run and the release run of each release.

Release 1.7
-----------

Release 1.7 is commit b54957f. Its RTL is that of 71f3b5d, its testbench that of 86c90b9,
its flow that of 280631b, its views were committed in d791c18, and it holds the record of
run signoff-22. Later commits change only documents, run records, the figures in the
pending rows, a verbose print of the testbench and the burst probe, which is outside the
build. It is a new layout of a changed RTL, not a metal-only ECO: every mask changes. It
gives the chip team a new GDS, netlists and views in release 1.6's outline, and it changes
the following:

- The CFAR entry metric is ``m10 = sat_u10((M + 16) >> 5)`` (specification, section CFAR).
  It used to saturate from a quarter of the drift sum's range, so a burst from about -22
  dBFS up tied at 1023 with two or three of its segments in the window, and the report
  came up to 53 rows before the burst's peak, often on a track that left the carrier. The
  levels run's twelve bursts are now reported in their preambles' last segments, at rows
  ``P - 5`` to ``P``, where ``P`` is the row that holds the whole preamble, and at ``P -
  1`` or ``P`` up to an amplitude of 250, and on tracks within 1.5 subbands of their
  carriers (run levels-01). That holds for those bursts and not for every burst. A report
  is the best hit of one cluster, so a burst can give several reports or none, and the
  specification gives no bound on a report's row, subband or track against its burst
  (section Clustering, Report of a burst).
- The report's metric and MIN_METRIC are in units of 32 of the drift sum instead of 8.
  MIN_METRIC keeps its reset value of 0x010, which now asks for a drift sum of at least
  496. Software that wrote MIN_METRIC for release 1.6 must divide its value by four.
- The testbench has a twelfth run, ``test=levels``, which judges every report against its
  burst. It fails on release 1.6's RTL with 21 errors (run levels-01).
- The workload power is 61.12 mW at typical with the SRAM accesses counted, against 61.80
  mW for release 1.6, within the goal of 65.0 mW (run signoff-22). The chip's supply
  budget should take 61.12 mW, or 61.52 mW with the fill as grounded metal.
- Setup +0.804 ns at slow in func mode and +1.037 ns in shift mode, hold +0.087 ns at
  fast; with the fill bounded, +0.756, +0.946 and +0.080 ns. The static IR drop is 0.081%.
  The reset's assertion reaches every flop within 3.868 ns at slow (run signoff-22).
- The die, every pin's place, layer and size, the supply straps, the SRAM places and the
  126 spare clusters are release 1.6's, and the abstract differs only in the antenna
  figures of 298 pins. The chains hold 1,375 flops each and 69 on chain 7 (9,694 flops).
- Metal2 and Metal3 fill aim at 36%, as Metal1, Metal4 and Metal5 do. At their earlier 37%
  the fill raised the total net capacitance 8.10% on this layout (run signoff-21); now it
  rises 7.98% (limit 8%), the clock nets' 2.41%, and the fill takes 24 ps of setup in func
  mode and 91 ps in shift mode at slow. The kit's density rules mark only TM2.c.

The first ``make signoff SIGNOFF_OPTIONS=--record`` on the new layout gave SIGNOFF PASS
with 30 checks, and the fill's capacitance check failed at 8.10% (run signoff-21). After
the fill targets changed, only the fill stage and the views ran again, and ``make signoff
SIGNOFF_OPTIONS=--record`` gave SIGNOFF PASS with 30 checks and every own check passing
(run signoff-22). A clean clone of b54957f rebuilt everything with ``make signoff`` and
``make handoff`` in 50 minutes, both with status 0: netlists, DEF, GDS and views
byte-equal to the working build's, SIGNOFF PASS with the record check, density with TM2.c
only, and every own check passing with its bad input rejected (run signoff-23). The
release run on the same layout gave SIGNOFF PASS with 31 checks and the record (run
release-10). The metal ECO trial of release 1.6 was not run on this layout. The kit's
extra DRC rules gave no marker on the same GDS (run decks-07). The pending rows
(``size_estimate``, ``fill_bounded``) are the project's own and stay open.

Release 1.6
-----------

Release 1.6 is commit d10dca1. Its RTL is release 1.5's (f4b19ad), its layout flow that of
d0f8d79, its views were committed in befbc8a, and the metal ECO stage is that of d10dca1.
Later commits change only documents and run records. It is a new base built from the same
RTL, not an ECO: every mask changes. It gives the chip team a new GDS, netlists and views
in release 1.5's outline, and it changes the following:

- The base layers hold 126 clusters of spare cells (2,520 spares and 630 ties, 45,266
  um\ :sup:`2`, 1.54% of the core) on a grid of about 150 x 155 um, three rows of them in
  the combiner band, none over an SRAM or in its halo (specification, section Spare
  cells; run spares-01). The spare flops are on the clock trees, the reset trees and the
  chains, so the chains hold 1,375 or 1,376 flops and chain 7 holds 69. Nothing that the
  block does at its pins changes.
- A later change of function can be made by ``make metal-eco`` on Metal1 to Metal5 and
  their vias alone, with the same base. A trial change (a sticky FIFO_FULL bit read at
  0x38, ``tests/trial/``, not part of the release) went through it on this layout: six
  spares, 18 nets routed again, no cell moved, every layer but Metal1 to Metal5 and their
  vias equal to the release's, and sign-off in its own configuration passed (run
  eco-trial-01).
- The workload power is 61.80 mW at typical with the SRAM accesses counted, against
  58.95 mW for release 1.5, within the goal of 65.0 mW. The spares take 1.49 mW in their
  own cells, nearly all of it their flops' clock pins, and the clock tree 1.25 mW more for
  the 252 sinks that they add (run signoff-19). The chip's supply budget should take
  61.80 mW.
- The die, every pin's place, layer and size, the supply straps and the SRAM places are
  release 1.5's, and the abstract differs only in the antenna figures of 264 pins.
- Setup +0.871 ns at slow in func mode and +0.966 ns in shift mode, hold +0.088 ns at
  fast; with the fill bounded, +0.830, +0.924 and +0.083 ns. The static IR drop is 0.087%
  on ``VDD`` and 0.114% on ``VSS``. The reset's assertion reaches every flop within 3.512
  ns at slow (run signoff-19).
- The fill keeps 1.2 um from the clock wires on Metal2 and 0.8 um from the memory-test
  wires on Metal5, because the spare flops' clock branches took room from Metal2 (34.8%
  against its 35% minimum) and from the Metal5 window at (400, 0) um (24.7% against 25%).
  The fill limits hold: the total net capacitance rises 7.82% (limit 8%), the clock nets'
  2.28%, and the fill takes 14 ps of setup in func mode and 42 ps in shift mode at slow.
  The kit's density rules mark only TM2.c (run signoff-20).
- The ECO stage routes again any net whose extraction leaves a pin off its resistors, as
  one spare tie net did (run spares-01).

``make signoff SIGNOFF_OPTIONS=--record`` on the working build gave SIGNOFF PASS with 30
checks and wrote the record, but the kit's density rules marked one Metal5 window, which
the Metal5 gap then fixed (run signoff-19). A clean clone of 1ab8da4, whose build files are
d10dca1's but for the metal ECO stage's, rebuilt everything with ``make signoff`` and ``make
handoff``, both with status 0: netlists, DEF and GDS byte-equal to the working build's,
views equal to the committed ones, SIGNOFF PASS, density with TM2.c only, and every own
check passing with its bad input rejected (run signoff-20). The release run on the same
layout gave SIGNOFF PASS with 31 checks and the record (run release-09). A second clean
clone, of d10dca1 itself, gave the same with the record check passing (run signoff-20). The metal ECO
trial passed every check that its sign-off runs (run eco-trial-01). The kit's extra DRC
rules were not run on release 1.6's GDS. The pending rows (``size_estimate``,
``fill_bounded``) are the project's own and stay open.

Release 1.5
-----------

Release 1.5 is commit 3fea9ce. Its RTL is that of f4b19ad, its flow that of e8e28f2, its
views were committed in 672d23b, and it holds the record of run signoff-16. Later commits
change only documents and run records, among them the record of run signoff-17. It is a new revision built from the RTL, not an ECO, in
release 1.4's outline, and gives the chip team a new GDS, netlists and views. It changes
the following:

- The workload power is now given with the SRAM accesses counted as they occur
  (specification, section SRAM power). On that figure the block draws 58.95 mW at
  typical, 59.36 mW with the fill as grounded metal, against 66.52 mW for release
  1.4 and 85.23 mW for release 1.3 (runs power-02, power-03 and signoff-17). The figure that
  release 1.4 gave, 58.13 mW, was sign-off's timer taking each SRAM's enables as
  independent, and was 8.39 mW low. The chip's supply budget should take 58.95 mW.
- The CFAR keeps running column sums and reads its rows SRAM twice per group instead of 15
  times, with one group per row rebuilt (specification, section CFAR). The 146 memory-test
  registers that feed the SRAMs' test pins load only around a session (section Clocking).
- Every port behaves as in release 1.4, except ``bist_dout`` with ``bist_sel`` 7 outside a
  memory-test session, which shows the CFAR rows' functional reads and those changed
  (interface specification, section Memory test port). Inside a session every test read
  gives the same word at the same edge. If ``bist_en`` stays high through an ``rst_n``
  pulse, the third edge after the release starts a new session with the rules of a rising
  ``bist_en``.
- The die, every pin's place, layer and size, the supply straps and the SRAM places are
  release 1.4's, and the abstract differs only in its pins' antenna figures. The
  integration trial passes on it.
- Setup +0.906 ns at slow in func mode and +1.273 ns in shift mode, hold
  +0.074 ns at fast; with the fill bounded, +0.836, +1.172 and +0.067 ns.
  The static IR drop is 0.080% on ``VDD`` and 0.066% on ``VSS``.
- Inside the block: 98 clock gates, 9,444 registers, 34,986 synthesized cells, a scan
  netlist at 48.01% of the core (bound 48.5%). The fill keeps 0.8 um from the memory-test
  wires on Metal2 to Metal4, aims at 36% on Metal1, Metal4 and Metal5 and 27% on TopMetal1,
  keeps the clock gaps from the nets of the worst functional paths, and fills the whole
  room of a window that would fall under 26%. The ECO repairs functional setup up to a
  1.0 ns margin.
- The fill limits hold: the total net capacitance rises 7.96% (limit 8%), the clock nets'
  2.34%, and the fill takes 65 ps of setup in func mode and 101 ps in shift mode at slow.
  The kit's density rules mark only TM2.c (run signoff-17).

``make signoff SIGNOFF_OPTIONS=--record`` on the build of signoff-16, after the ECO and
fill stages ran again with the fixes of that run, gave SIGNOFF PASS with 30 checks and
every own check passing (run signoff-17). A clean clone of 3fea9ce rebuilt everything with
``make signoff`` and ``make handoff`` in 41 minutes, both with status 0: netlists, DEF
and GDS byte-equal to signoff-17's, views equal to the committed ones, SIGNOFF PASS with
the record check, density with TM2.c only, and every own check passing with its bad input
rejected (run signoff-18). The release run on the layout of signoff-17 gave SIGNOFF PASS
with 31 checks (run release-08), and the kit's extra DRC rules gave no marker on the same GDS
(run decks-06). The pending rows
(``size_estimate``, ``fill_bounded``) are the project's own and stay open. The arc
comparison fails at slow on one output (run arc-03) and ``make rc-compare`` on the routing
stage, both listed in the README.

Release 1.4
-----------

Release 1.4 is commit d15451e. Its RTL and flow up to the ECO stage are those of f156a85,
its fill that of 52d929d, and its views were committed in d15451e, which also holds its
recorded figures. Later commits change only documents and run records.
It is a new revision built from the RTL, not an ECO, and gives the chip team a new GDS,
netlists and views in release 1.3's outline. It changes the following:

- The workload power at typical is 58.13 mW against 76.84 mW (-24.3%), 58.55 mW with the
  fill as grounded metal (runs signoff-12 and signoff-14). 94 clock gates hold 6,770 of
  the 8,602 registers while their banks keep their values. The function is that of
  release 1.3 in every cycle at every port (``make revision-compare``).
- The die, every pin's place, layer and size, the supply straps and the SRAM places are
  release 1.3's, so the abstract differs only in the antenna figures of 327 pins. The
  integration trial passes on it.
- Setup +0.846 ns at slow and hold +0.094 ns at fast; with the fill bounded, +0.784 and
  +0.093 ns. The worst port setup is +1.116 ns (``m_axis_tready``, slow) and hold +0.090
  ns (``scan_in[0]``, fast, shift mode), against +1.026 and +0.077 ns.
- The clock arrives at the registers about 0.02 ns later than in release 1.3 (``clk``
  1.897 ns at slow). The integration notes, section Clocks, give every corner.
- Metal4 fill is cut from its room in rows and keeps 0.8 um beside the memory-test wires
  and none above and below them, so Metal4 reaches 36.0% and the kit's density rules mark
  only TopMetal2 (runs fill-05 and signoff-14). The fill raises the net capacitance by
  7.95%, within the 8% limit.
- Inside the block: the BIST unit has a region west of the combiner band, the reset tree
  is built by placement from the flops' places, every SRAM input with a distant driver has
  an antenna diode, and the TopMetal1 fill keeps 0.5 um from the clock wires below it
  (runs gating-02 and signoff-12).

Commit e1d5da7 was first named release 1.4 (runs signoff-13 and release-06). Its layout
is the same, but its fill missed the kit's Metal4 density rules (M4.j at 32.5% and one
M4Fil.h window), which the release run does not check. Its GDS and the late arcs of its
timing models must not be used. d15451e replaces it with the fill of run fill-05, which
changes only the Metal4 fill shapes in the GDS and the timing models' late arcs, the
ones that read the grounded-fill extraction, and the grounded-fill SPEF files. The
abstract, the netlists and the unfilled SPEF files are the same.

``make signoff`` on commit 52d929d, on the layout of signoff-12, and ``signoff run
signoff/bdet.toml --record`` with the views of d15451e committed gave SIGNOFF PASS with
31 checks, the density rules with TM2.c as the only marker, and every own check passing
(run signoff-14). A clean clone of d15451e rebuilt everything with ``make signoff`` and
``make handoff`` in 44 minutes, both with status 0: netlists, DEF and GDS byte-equal to
signoff-14's, views equal to the committed ones, SIGNOFF PASS with the record check,
density with TM2.c only, and every own check passing with its bad input rejected (run
signoff-15). The kit's extra DRC rules gave no marker on the same GDS (run decks-05).
The release run on the layout of signoff-14 gave SIGNOFF PASS with 31 checks (run
release-07). The two pending rows (``size_estimate``, ``fill_bounded``) are the project's
own and stay open.

Release 1.3
-----------

Release 1.3 is commit d5d20b7, and later commits change only documents and run records.
It gives the chip team a new GDS and views that describe it, and changes the following:

- The timing models and SPEF bound the delivered fill from both sides. Each model is
  written with the unfilled parasitics for early and the grounded-fill parasitics for late
  paths, so its late arcs carry the fill and its early arcs do not, and its setup and hold
  checks are at least as strict as with either extraction alone. The SPEF comes as a pair
  per corner, ``bdet_slow.spef`` without fill (``read_spef -min``) and
  ``bdet_slow_fill.spef`` with grounded fill (``read_spef -max``). The worst port setup is
  +1.026 ns (``m_axis_tready``, slow) and hold +0.077 ns (``bist_dout[62]``, fast),
  against +1.116 and +0.085 ns in release 1.2's unfilled views (run handoff-06). The
  integration notes, section Views, say how each view bounds the fill.
- The fill is designed for its cost: wider gaps to signal wires where the room allows,
  keep-offs around the clock and memory-test nets, and a density target of 37% per metal
  layer (28% on TopMetal1) instead of all the room (run fill-04). As grounded metal it
  adds 7.4% to the net capacitance (2.7% on the clock nets) against 13.6%, and takes 134
  ps from the worst func setup against 439 ps. The kit's density rules still pass except
  TM2.c, with thinner margins (Metal4 35.7%).
- With the fill bounded, every slack holds at every corner in both modes: setup +0.679 ns
  at slow, hold +0.100 ns at fast. The workload power is 76.8 mW without and 77.3 mW with
  grounded fill (run signoff-10).
- The ECO repairs on sign-off's kind of extraction (run rc-02), so it added 12 cells
  instead of 19. Placement, clock trees and routing are those of release 1.2, and the
  abstract is unchanged.

A clean clone of d5d20b7 rebuilt everything with ``make signoff`` and ``make handoff`` in
49 minutes. It gave SIGNOFF PASS with the record check (31 checks), the density rules with
TM2.c as the only marker, every own check passing and every bad input rejected, a DEF and
GDS byte-equal to signoff-10's and views equal to the committed ones (run signoff-11).
The release run on the same layout gave SIGNOFF PASS with 31 checks (run release-05). The
kit's extra DRC rules gave no marker on a copy of the same filled GDS (run decks-04). The
two pending rows (``size_estimate``, ``fill_bounded``) are the project's own and stay
open.

Release 1.2
-----------

Release 1.2 is commit da21cd0. It gives the chip team a new layout and changes the
following:

- The block comes filled. Its GDS holds fill on Activ, GatPoly and Metal1 to TopMetal1 in
  the top cell, and the kit's density rules pass over it except on TopMetal2, which the
  chip fills (run fill-02). The chip needs no density waiver for the block, and its own
  fill must keep off the block's outline on those layers. With the fill timed as grounded
  metal every slack holds, the worst setup at +0.383 ns and hold at +0.093 ns.
- The flow builds the layout with RC settings fitted to sign-off's extraction, with the
  kit's cut resistances (run rc-01). The clock trees come out about 0.18 ns later than in
  release 1.1 (``clk`` 1.879 ns at slow), and sign-off's setup slack is +0.822 ns against
  +0.881 ns, hold +0.106 ns (run signoff-08).
- The views, netlists and SPEF are of the new layout. The worst port setup is +1.116 ns at
  slow and hold +0.085 ns at fast (run handoff-04), and the integration trial passes on
  them (run trial-02).
- The surviving mutants of release 1.1 are caught by a clock gate bench (run mutants-01).
  Sign-off's release bars count only the design's bench, which alone catches 28 of 30 and
  20 of 20.

A clean clone of da21cd0 rebuilt everything with ``make signoff`` and ``make handoff`` in
49 minutes. It gave SIGNOFF PASS with the record check (31 checks), the density rules with
TM2.c as the only marker, every own check passing, a DEF and GDS byte-equal to
signoff-08's and views equal to the committed ones (run signoff-09). The release run on
the same layout gave SIGNOFF PASS with 31 checks (run release-04). An earlier release run
of the same layout was void, because a concurrent build in the same folder rewrote the GDS
while it ran (run release-03, recorded with release-04). The two pending rows of that
release (``size_estimate``, ``rc_setup``) were the project's own, and run rc-02 later
closed ``rc_setup``.

Release 1.1
-----------

Release 1.1 is commit 0518725. The layout is that of release 1.0, so the GDS, the
netlists and every sign-off figure are unchanged. For the chip team it changes the
following:

- The SPEF and the timing models now come from sign-off's extraction of the layout. Every
  net's total resistance and capacitance equals sign-off's, and the mean clock arrivals
  lie within 5.5 ps of sign-off's (run handoff-03). Release 1.0's views put the clocks 5
  to 15% early, because the router's extraction read a tenth of the kit's via resistance.
  The worst port hold slack is now +0.043 ns at fast, against +0.066 ns in release 1.0.
- Shift-mode timing models (``bdet_shift_slow.lib`` and so on) time ``scan_in``,
  ``scan_out`` and ``scan_en`` at 50 MHz.
- The abstract declares ``clk`` and ``axil_clk`` as ``USE CLOCK``.
- The integration notes give the chip's track pitches, the count of TopVia2 cuts on each
  strap, the timing cost of fill over the block and the density windows that fill cannot
  lift (runs trial-01 and fill-01).

A clean clone of 0518725 rebuilt everything with ``make signoff`` and ``make handoff`` and
gave SIGNOFF PASS with the record check (31 checks), the same figures as signoff-06, views
equal to the committed ones byte for byte, and every own check passing (run signoff-07).
The release run on the same layout gave SIGNOFF PASS with 31 checks passed (run
release-02). The kit's extra DRC rules and its density rules ran apart on the same GDS
(run decks-02). The three pending rows of that release (``size_estimate``,
``density_windows``, ``fill_floating``) were the project's own.

Release 1.0
-----------

Release 1.0 is commit ec9cc7b, the first release. It gives the chip team the layout of
route-04 (sign-off record signoff-04) without fill, and views written on the router's
extraction. The chip's fill must cover the block.

A clean clone of ec9cc7b rebuilt everything with ``make signoff`` and gave SIGNOFF PASS
with the record check, the same figures as signoff-04, views equal to the committed ones,
and every own check passing (run signoff-05). The release run on the same layout gave
SIGNOFF PASS with 31 checks passed (run release-01). The kit's extra DRC rules and its
density rules ran apart on the same GDS (run decks-02), where the extra rules gave no
marker and the density rules show the unfilled block that the chip's fill must cover. The
one pending row, the cell count against the estimate (``size_estimate``), was the
project's own.
