rc-02: routed stages timed on OpenROAD's extraction
===================================================

In rc-01 the route and ECO stages read their worst setup at slow 79 ps below sign-off's on
the same layout, against a limit of 50 ps. The cause was the router's own extraction, which
puts about 5% more capacitance on short nets than the extraction that sign-off runs. The
timer was not the cause, since the router's session on sign-off's SPEF gave sign-off's
slack within 1 ps.

Change
------

The routed stages now read the extraction that the views already used
(``flow/extract.tcl``: OpenROAD's extractor on the DEF with the kit's LEFs). Each of the
route, finish and ECO stages runs in three steps, each with a content stamp of its own:

- the router's session writes the database, the DEF and the stage's own figures
  (``figures.txt``: router and antenna violations, wire length, ECO cell counts);
- OpenROAD extracts the DEF into the stage's ``bdet.spef`` (``EXTRACT_DEF`` and
  ``EXTRACT_SPEF`` name the files, and the views keep the defaults);
- a short router session (``flow/stage_timing.tcl``) reads the database with that SPEF,
  once a corner with sign-off's capacitance scale, and writes ``timing.rpt`` in the same
  format as before.

The ECO stage repairs on the finish stage's extraction of the final DEF, so its repair
works on the parasitics that sign-off will see. Its report gives the slack before the
repair, on that same extraction, beside the slack after it.

Each extraction takes about 20 s and each timing session 4 to 6 s, about 90 s over the
three stages, in place of the router's own extraction and timing, which we did not time.
The router's sessions took 41 s (route), 3 s (finish) and 6 s (ECO). The
second build below went from synthesis to the ECO's timing report in 3 minutes 46 seconds,
and the fill took 4 minutes more.

Runs
----

The flow was rebuilt from the route stage on (``make eco THREADS=4``) in a build folder
that held the release 1.2 layout, and then ``make views``. Sign-off's timing
checks ran on the new layout with ``signoff run signoff/bdet.toml --only timing --out
build/signoff/bdet -j 4`` (4 minutes 39 seconds):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 277 s
   figures: period_ns=7.2727 setup_slack_ns=0.8223 hold_slack_ns=0.10551 timed_endpoints=55293 exceptions=7 excepted_endpoints=17622 max_delays_ns=15
   SIGNOFF PARTIAL bdet (not signed off): 8 passed; not run: lock, design, ...

``make rc-compare`` against that run:

.. code-block:: text

   route  setup slow                 0.8220         0.8223             -0.3
   route  hold fast                  0.0960         0.1055             -9.5
   route  clk slow arrival           1.8774         1.8787             -1.3
   eco    setup slow                 0.8220         0.8223             -0.3
   eco    hold fast                  0.1010         0.1055             -4.5
   eco    axil_clk slow arrival      1.9008         1.9009             -0.1
   RC CHECK PASSED: every figure within 50 ps of sign-off's

``make rc-compare-bad`` still rejects its bad reports and names the route stage's setup
and the ECO stage's ``clk`` arrival. ``make check-parasitics`` passes on the rebuilt views.

Before (the flow of release 1.2 on its layout, against signoff-08) and after (this flow on
its own ECO layout, against the timing checks above). Figures in ns, differences in ps.
Both stages give the same clock arrivals, because the ECO adds no clock cells.

========================== ======== ========= ====== ======== ========= ======
Figure                     before   sign-off  diff.  after    sign-off  diff.
========================== ======== ========= ====== ======== ========= ======
route setup, slow          +0.7430  +0.8223   -79.3  +0.8220  +0.8223   -0.3
route hold, fast           +0.0970  +0.1056   -8.6   +0.0960  +0.1055   -9.5
ECO setup, slow            +0.7430  +0.8223   -79.3  +0.8220  +0.8223   -0.3
ECO hold, fast             +0.1020  +0.1056   -3.6   +0.1010  +0.1055   -4.5
clk arrival, slow          1.8801   1.8787    +1.4   1.8774   1.8787    -1.3
clk arrival, fast          0.8062   0.8061    +0.1   0.8059   0.8061    -0.2
axil_clk arrival, slow     1.9074   1.9009    +6.5   1.9008   1.9009    -0.1
axil_clk arrival, fast     0.8070   0.8050    +2.0   0.8050   0.8050    0.0
========================== ======== ========= ====== ======== ========= ======

Every figure is now within 10 ps of sign-off's, and the row ``rc_setup`` is taken out of
``signoff/pending``. The route stage's hold lies below sign-off's because it is measured
before the ECO's hold buffers. The ECO stage's worst hold at fast is the output
``bist_dout[62]`` at +0.1010 ns, while sign-off's worst is the scan data input of
``u_combiner.g_lane[1].u_lane.pair_sum[1][8]`` at +0.1055 ns, which the flow's session
also gives +0.1055 ns. We did not find why the flow reads ``bist_dout[62]`` lower.

Layout
------

Routing and the final database are unchanged: ``build/route/bdet.odb`` and
``build/final/bdet.def`` are byte-equal to those of the release 1.2 layout. The ECO
differs, because the repair now sees less capacitance:

.. code-block:: text

   release 1.2 (router's extraction): Resized 10 instances. Inserted 13 buffers in 12 nets. Inserted 2 hold buffers.
   rc-02 (OpenROAD's extraction):     Resized 4 instances. Inserted 7 buffers in 6 nets. Inserted 3 hold buffers.

======================================== ============== ==============
Against the final DEF                    release 1.2    rc-02
======================================== ============== ==============
ECO cells new or resized (stage report)  19             12
new buffers (slew and load, hold)        13, 2          7, 3
resized cells                            4              2
nets routed again                        27             19
placed cells without fill, SRAMs         50,977         50,972
======================================== ============== ==============

The whole sign-off then ran on the new layout in a folder of its own (``signoff run
signoff/bdet.toml --out build/signoff/full -j 8``, 15 minutes) and passed, with the record
check and the committed views:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 859 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=9.3167e+05 wire_length_um=3.9485e+06 power_mw=76.842 period_ns=7.2727 setup_slack_ns=0.8223 hold_slack_ns=0.10551 ...
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults

Its figures are those of signoff-08 within 0.1 ps (setup +0.8223 ns, hold +0.10551 against
+0.10554 ns), except the worst shift-mode setup at slow (+1.146 against +1.151 ns). Cell
area is 931,665 against 931,729 um\ :sup:`2`, and utilization (51.17%), power (76.84 mW)
and IR drop (0.087%) are as before. Our own checks pass on it: ``make own-checks``
(scan flush, reset state, abstract, boundary, trial and parasitics checks, each with its
bad input), ``make fill-timing`` (grounded fill: setup +0.383 ns at slow, hold +0.0925 ns
at fast) and ``make drc-density`` (TM2.c the only marker), each also rejecting its bad
input.

A second build of the same commit from an empty folder
(``make eco BUILD=/var/cache/bdet-h-rc-twice THREADS=4``, 8 minutes with the fill) gave a
byte-equal synthesized netlist, byte-equal databases and DEFs of every stage and a
byte-equal filled GDS. Its SPEFs differ only in their date line, and its unfilled GDS only
in the GDS time stamps. At a fixed thread count the flow repeats exactly.

Not checked
-----------

- The kit's extra DRC rules (``make drc-extra``) did not run on the new GDS.
- The views were rebuilt but not committed. Sign-off's rebuilt check holds the committed
  ones to them and passes. They differ in the last digits of the timing tables, and the
  LEF is unchanged.
- The new layout is not a release. Release 1.2's layout stays the released one.
