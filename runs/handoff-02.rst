handoff-02: hand-off views and their checks on route-04
=======================================================

Route-04 joins the Metal5 core straps of run pdn-02 with the clock trees of runs cts-01
and cts-02, and sign-off record signoff-04 judges it. Its build (``make eco handoff picture
THREADS=8``) wrote the views, and commit 4239fef holds the abstract and the three timing
models. The view writer and both checks are the same as in handoff-01. We ran ``make
handoff THREADS=4``, which found the views up to date and ran only the checks and their
bad inputs (44 s). We also ran the scan flush and the four-state reset simulation, each
with its broken input, on the final netlist (``make scan-shift scan-shift-broken
reset-state reset-state-broken GATESIM_NETLIST=build/eco/bdet.v THREADS=4``). To compare
the views with the netlist, we timed the netlist on the hand-off SPEF at each corner,
once with the block's constraints and once with the stand-alone ones, in sessions outside
the flow.

Both checks pass and reject their bad inputs. The abstract is unchanged except for the
antenna figures of the pins, so the outline, pins, obstructions and TopMetal1 straps of
route-01 still hold. The Metal5 straps over the rows lie under the abstract's Metal5
obstruction. The GDS, read with KLayout, has no layer for TopVia2 or TopMetal2.

The timing views changed with the clock trees. The mean arrival of ``clk`` at its
registers fell from 2.063 to 1.619 ns at slow. ``axil_clk``, which reached its registers
at 0.583 ns in route-01, is now delayed to the ``clk`` mean (1.728 ns). The port budgets
count from these means, so the chip's registers must follow them. Output setup slack grew
on the ``clk`` interfaces and fell on AXI4-Lite (+5.869 to +5.691 ns at slow). Input setup
slack fell on the samples (+1.703 to +1.330 ns at slow), AXI4-Lite (+3.841 to +3.446 ns)
and memory test (+1.425 to +1.348 ns). The worst sample path, from ``s_axis_tvalid`` to
``u_counters.shadow_min_metric[9]``, ends in a hold delay cell of 0.60 ns at slow
(``hold14596``). The worst setup slack stays on ``m_axis_tready``, whose input buffer is a
delay cell of 0.63 ns at slow (``input11001``).

The stand-alone constraints agree less closely with the block's constraints than in
handoff-01. The inputs differ by up to 5, 16 and 17 ps (slow, typical, fast), in both
directions. The block's constraints count from one register near the mean, which each
timing session picks again. At fast that register is ``u_polyphase.product_i[3]``, which
arrives at 0.605 ns early and 0.698 ns late against means of 0.617 and 0.716 ns. The
stand-alone files hold the mean itself, as the port budgets define it, so we changed
nothing.

.. code-block:: text

   ports: 440 signal pins and VDD, VSS in the abstract, both netlists and the Liberty views at slow, typ, fast
   ABSTRACT CHECK PASSED
   the abstract check rejected the bad abstract, as it should
   BOUNDARY CHECK PASSED at slow
   BOUNDARY CHECK PASSED at typ
   BOUNDARY CHECK PASSED at fast
   FAIL m_axis_tvalid misses setup by 1.317 ns at slow
   the boundary check rejected the bad view, as it should

   clock clk: mean arrival at the registers 1.619 ns (early 1.512, late 1.726), earliest 0.500, latest 1.813
   clock axil_clk: mean arrival at the registers 1.728 ns (early 1.630, late 1.826), earliest 1.618, latest 1.834
     m_axis_tready    input  setup   0.760  m_axis_tready
     s_axis_tvalid    input  setup   1.330  s_axis_tvalid
     bist_dout        output hold    0.260  bist_dout[63]

   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   the scan check failed on the broken chain 3, as it should
   PASS: reset state, no control output unknown after reset
   the reset check failed on the unreset flop, as it should

The first part is ``make handoff``, and the middle part is from the slow corner's boundary
report. Sign-off's ``rebuilt`` check in signoff-04 found the committed views equal to the
rebuilt ones.

=================================================== ====================== ======================
Figure                                              handoff-01 (route-01)  handoff-02 (route-04)
=================================================== ====================== ======================
``clk`` mean arrival, slow, typ, fast (views)       2.063, 1.280, 0.835 ns 1.619, 1.016, 0.666 ns
``axil_clk`` mean arrival, slow, typ, fast (views)  0.583, 0.360, 0.232 ns 1.728, 1.064, 0.706 ns
``clk`` mean arrival in sign-off, slow              2.131 ns (signoff-02)  1.699 ns (signoff-04)
Sign-off mean over the views' mean, ``clk``         3 to 9%                5, 9, 15%
Worst port setup slack (``m_axis_tready``, slow)    +0.724 ns              +0.760 ns
Worst port hold slack (fast)                        +0.076 ns              +0.066 ns
Worst sample input setup slack, slow                +1.703 ns              +1.330 ns
Worst output setup slack, slow (``bist_dout``)      +1.848 ns              +2.057 ns
Model against netlist, worst port difference        14, 11, 9 ps           14, 11, 9 ps
Stand-alone against block constraints, inputs       within 1 ps            within 5, 16, 17 ps
Stand-alone against block constraints, outputs      up to 0.15 ns less     up to 0.20 ns less
Pins, outline, obstructions, TopMetal1 straps       route-01 abstract      the same
Static drop, ``VDD`` / ``VSS`` (sign-off)           0.30% / 0.23%          0.104% / 0.096%
Power, ``test=workload``, typical (sign-off)        94.7 mW                76.7 mW
Scan flush and reset state on the final netlist     pass (signoff-03)      pass
=================================================== ====================== ======================

The worst hold port was ``bist_sel[1]`` in handoff-01 and is ``m_axis_tdata[37]`` here. The
model against netlist row compares the boundary check with the netlist timed on the same
SPEF with the stand-alone constraints, at slow, typical and fast. The stand-alone rows
compare the netlist under both constraint sets. The outputs lose most at slow (0.20 ns),
and 0.13 and 0.10 ns at typical and fast.

Not covered: the views rest on the router's extraction, and sign-off's own extraction
puts the mean arrival of ``clk`` 0.080, 0.094 and 0.099 ns later (slow, typical, fast), so
the views were not compared with sign-off's parasitics. The shift mode has constraints
but no timing model. The netlist with supplies was not run through LVS, and no make target
checks the GDS itself. The kit's density rules (run decks-02) and extra DRC rules had not
finished on route-04, and no chip team has integrated the abstract yet.
