rc-01: the flow's own RC settings, fitted to sign-off's extraction
==================================================================

Every layout stage used to source the platform's RC correlation (``setRC.tcl``), which was
fitted on other designs. It gives Metal1 almost no capacitance and the cut layers a tenth
of the kit's resistance (Via1 to Via4 at 2 ohms against 20). The routed stages extract
with the cut resistances that it writes into the database, so they read the clock trees
fast, and they read one SPEF for both corners, where sign-off scales the capacitance by
1.12 at slow and 0.88 at fast.

Derivation
----------

``flow/derive_rc.py`` (``make rc-settings``) writes ``flow/rc.tcl``. It reads sign-off's
slow SPEF of the route-04 layout (signoff-04) and the routed DEF, and fits each net's
total R and C by least squares through the origin:

- R against the routed length on each layer, after the vias are charged at the kit's cut
  resistance from the technology LEF (20 ohms on Via1 to Via4). The extraction charges a
  via of several cuts like one cut. A second fit with free cut resistances gives 19.95 to
  20.14 ohms, which confirms the kit's values.
- C against the routed length on each layer, at the rules' nominal capacitance. The slow
  and fast corners get it times 1.12 and 0.88, read from the C_UNIT of sign-off's SPEFs.
- A single R and C per micron of total routed length, for signal and for clock nets
  apart, which become ``set_wire_rc -signal`` and ``-clock`` for the placement estimates.

Layers take the signal fit. TopMetal1 carries no signal wire, so it gets no layer line.

========== ============ ============ ============ ============
Layer      share (sig.) R (ohm/um)   C (fF/um)    clock C
========== ============ ============ ============ ============
Metal1     4.3%         0.689        0.129        0.113
Metal2     20.1%        0.445        0.141        0.118
Metal3     39.3%        0.447        0.170        0.140
Metal4     16.1%        0.436        0.134        0.113
Metal5     20.2%        0.442        0.148        0.111
wire, sig. 3.67 m       1.110        0.148
wire, clk  0.20 m       1.877        0.114
========== ============ ============ ============ ============

The capacitance column is nominal. The fit over 48,776 signal nets:

.. code-block:: text

   layer R (LEF cuts): R2 0.9999, median error 0.3%, 90th percentile 0.6%, sum 0.9984 of sign-off's
   layer C: R2 0.9696, median error 13.6%, 90th percentile 32.3%, sum 1.0212 of sign-off's
   wire R per um: R2 0.2870, median error 78.3%, 90th percentile 92.1%, sum 0.4624 of sign-off's
   wire C per um: R2 0.9665, median error 14.1%, 90th percentile 32.5%, sum 0.9945 of sign-off's

Resistance follows length and vias almost exactly. Capacitance per net scatters by 14%,
because coupling depends on the neighbours, but its sum is within 2%. The single wire
resistance per micron fits badly, because a short net's resistance is mostly its vias. The
least-squares value is set by the long nets, where wire resistance matters for delay. Refitted on the
new layout below, the layer values moved by under 4%, except Metal5's capacitance (0.125
against 0.148 fF/um).

Stage changes
-------------

- Every stage sources ``flow/rc.tcl`` instead of ``setRC.tcl``. The per-corner lines
  (``set_layer_rc -corner``, ``set_wire_rc -corner``) carry the capacitance scale, and
  the cut lines restore the kit's resistances in the database for the extractor.
- Route, finish and ECO read their extraction once a corner, with sign-off's C_UNIT scale
  (``read_corner_spefs`` in ``flow/load.tcl``), and then read the SDC again. The port
  delays count from a reference register that ``at_mean_arrival`` picks on the parasitics
  loaded when the SDC is read, which was the estimates.
- The flow reads the platform's standard-cell and SRAM Liberty where it exists, as sign-off
  does, like the LEFs. The kit's standard-cell Liberty is a later revision with other pin
  capacitances. With it, the router's timer read sign-off's own SPEF of route-04 0.12 ns
  worse at slow than sign-off did (+0.761 against +0.881 ns). With the platform's Liberty
  and the SDC read after the SPEF, it read +0.881 ns, hold +0.107 ns and the clk mean
  arrival within 1.2 ps.
- The route and ECO reports add the functional-mode worst setup at slow and hold at fast,
  and each clock's mean arrival (``mean_clock_arrival``). The flow's own mode leaves
  ``scan_en`` free, so its worst setup on the new layout (+0.488 ns) is a path from
  ``scan_en`` to a scan enable at the functional period. Sign-off never times that path,
  because its functional mode holds ``scan_en`` low and its shift mode runs at 50 MHz.
- The stamps of the placement and later stages include ``flow/rc.tcl``.

``make rc-compare`` compares these figures with a sign-off run's (``SIGNOFF_DIR``) and
fails beyond 50 ps. ``make rc-compare-bad`` feeds it reports with the slow setup 92 ps
lower and ``clk`` 60 ps early, and it names both.

Runs
----

The layout was rebuilt from the route-04 synthesis in ``/var/cache/bdet-rc``
(``make eco BUILD=/var/cache/bdet-rc THREADS=6``, 10 minutes; the floorplan reran because
``flow/settings.tcl`` changed, with the same result). Sign-off's timing checks ran on a copy of
``signoff/bdet.toml`` with ``--only timing`` (6.5 minutes): all 8 pass.

.. code-block:: text

   COMBINER region overflow 0, total overflow 45 (route-04: 82)
   placement setup WNS +0.305 ns at slow (route-04: +0.746)
   route: router violations 0, antenna violations 0, wire length 3,963,177 um
   eco: cells new or resized 19, nets routed again 27, router violations 0
   figures: period_ns=7.2727 setup_slack_ns=0.8223 hold_slack_ns=0.10554

Placement reads setup 0.44 ns worse than before, because the heavier vias and Metal1 now
count. The clock trees came out about 0.18 ns later than route-04's (clk at slow 1.879
against 1.699 ns by sign-off), because the tree builder now sees the kit's via resistance.
Sign-off's setup fell by 58 ps to +0.822 ns and hold at fast stayed at +0.106 ns.

Before (platform settings, route-04, the flow's reports against signoff-04) and after
(these settings, the new layout, against its sign-off timing). Figures in ns, differences
in ps. Before, the functional figures and mean arrivals were measured on the stages'
own SPEFs and settings. The route-04 reports give the same slack in the flow's own mode.

========================== ======== ========= ====== ======== ========= ======
Figure                     before   sign-off  diff.  after    sign-off  diff.
========================== ======== ========= ====== ======== ========= ======
route setup, slow          +0.789   +0.881    -92    +0.743   +0.822    -79
route hold, fast           +0.069   +0.107    -38    +0.097   +0.106    -9
ECO setup, slow            +0.789   +0.881    -92    +0.743   +0.822    -79
ECO hold, fast             +0.092   +0.107    -15    +0.102   +0.106    -4
clk arrival, slow          1.561    1.699     -138   1.880    1.879     +1
clk arrival, fast          0.692    0.765     -73    0.806    0.806     0
axil_clk arrival, slow     1.698    1.739     -41    1.907    1.901     +7
axil_clk arrival, fast     0.718    0.721     -3     0.807    0.805     +2
========================== ======== ========= ====== ======== ========= ======

The comparison fails on the route-04 figures, as it should (six faults, ``clk`` 138 ps
early at slow), and on the new layout only on setup at slow. On route-04's ECO
database the new settings alone gave setup +0.859 ns (-22 ps), hold +0.097 ns (-9 ps)
and every arrival within 7 ps. The arrivals and hold are now within 10 ps of sign-off's.

Setup is not within 50 ps
-------------------------

On the new layout the flow's worst functional path at slow is
``u_polyphase.operand_coefficient[1]`` to ``u_polyphase.product_q[26]`` at +0.743 ns, a
multiplier path of about 30 small cells, which sign-off gives +0.824 ns. The timer is not
the cause: the router's session on sign-off's SPEF gives +0.8215 ns against sign-off's
+0.8223. The difference is the router's own extraction. Its resistance is a median 0.995
of sign-off's, but its capacitance is a median 5% higher (sum 1.8%), and most of that lies
on short nets (0.57 against 0.41 fF on ``net14844`` of that path). A deep path of short
nets between drive-1 cells collects it. The fix that remains is to time the routed stages
on openroad's extraction of their DEF, as the views already do (``flow/extract.tcl``).
We have not done it in this run.

Not checked
-----------

- The full sign-off was not run on the new layout (timing only), and neither were
  ``make views``, the hand-off checks nor the gate-level checks. The views, if rebuilt
  by the current flow, read the platform's Liberty now.
- CTS stage figures are estimates and are not compared.
- The new layout is not taken. ``build/`` still holds route-04, which remains the
  signed-off database.
