handoff-05: views that bound the block's fill
=============================================

The views of release 1.2 (run handoff-04) were written from the extraction of the DEF,
which holds no fill, so the timing models, the SPEF, the stand-alone constraints and the
port slacks described the layout without its fill, while the GDS that goes with them is
filled. With the fill as grounded metal, ``A_BIST_BM[48]`` of the correlator's history SRAM
loses 912 ps at slow and ``u_bist.bist_dout[47]`` 553 ps (run fill-02), and none of it was
in the models. The fill floats, so it adds to each net between nothing and its grounded
capacitance, and a view bounds it only if it takes early figures without fill and late
figures with grounded fill (run fill-03).

What the model writer does with a pair
--------------------------------------

We wrote the functional model of the signoff-08 layout at slow and at fast three times,
with the unfilled extraction alone, with the grounded-fill extraction alone, and with the
unfilled one read ``-min`` and the grounded one ``-max``, and compared every arc at equal
table points:

======================================= ==================================================
Arc kind                                Written from the pair
======================================= ==================================================
clock-to-output, late groups            equal to the grounded model (within 0.3 ps)
clock-to-output, early groups           the unfilled model's, 0.0 to 5.8 ps earlier; the
                                        load axis is that of the grounded port net
``max_clock_tree_path``                 equal to the grounded model
``min_clock_tree_path``                 equal to the unfilled model
``setup_rising``                        at least the larger of the two models, by 0.6 ps
                                        (fast) and 1.9 ps (slow), and up to 237 ps above
                                        the unfilled model
``hold_rising``                         at least the larger of the two, by 0.2 and 0.7 ps,
                                        and up to 170 ps above the unfilled model
``minimum_period``, ``min_pulse_width`` at least the larger of the two
======================================= ==================================================

The writer takes setup from late data against the early clock and hold from early data
against the late clock, so a single Liberty file carries both bounds for every arc kind
and no arc had to be chosen by hand. A model from grounded fill alone is not a bound: the
fill slows the capture clock too, and at slow that model's setup checks lie up to 148 ps
and its hold checks up to 122 ps below the unfilled model's. Reading the unfilled file
plainly and then the grounded one with ``-max`` gave a model equal byte for byte to the
one written with ``-min`` and ``-max``.

Change
------

* The views rule (commit 4eb3903) draws the fill shapes as VSS fill wires on the DEF with
  ``flow/fill_timing.tcl``, extracts that layout with the same rules beside the unfilled
  extraction, and counts ``fill_shapes.txt`` and the fill script in its content stamp.
* ``flow/views.tcl`` (commit be0d621) writes ``bdet_<corner>.spef`` without fill and
  ``bdet_<corner>_fill.spef`` with grounded fill, both scaled by 1.12, 1.0 and 0.88. Every
  session reads the first plainly and the second with ``read_spef -max``. The functional
  and shift sessions record each clock's mean arrival without fill before the second read,
  for the parasitics check.
* ``make check-parasitics`` holds each ``_fill`` file to the grounded extraction of ``make
  fill-timing`` and the unfilled one to sign-off's as before. ``make signoff`` runs the
  fill timing before the view checks.

Results
-------

``make views`` took 1 min 39 s at 4 threads. ``make handoff`` then passed every check on
the rebuilt views, ``make copy-views`` copied them into ``views/``, and sign-off's rebuilt
check passed on the copies (``signoff run --only rebuilt``, 7 of 7). The parasitics check
ran against the sign-off run of the same layout, copied into the build after it had
finished (SIGNOFF PASS):

.. code-block:: text

   PARASITICS slow: 51604 nets of sign-off's extraction, 51604 in the views (0 only there, 0 missing); ...; over 1%: R 0, C 0
   PARASITICS slow fill: 51604 nets of the fill timing's extraction, 51604 in the views (0 only there, 0 missing); ...; over 1%: R 0, C 0
   ARRIVAL func slow clk: views 1.8774 ns, sign-off 1.8787 ns, difference -1.3 ps; bounded mean 1.9589 ns
   PARASITICS CHECK PASSED
   BOUNDARY CHECK PASSED in func mode at slow
   BOUNDARY CHECK PASSED in shift mode at fast
   TRIAL PASSED
   FAIL slow fill: net clk total R 78.936 against the fill timing's 315.744
   FAIL slow fill: net clknet_0_axil_clk total C 0.117589 against the fill timing's 0.115283
   the parasitics check rejected the bad SPEF files, as it should

The boundary check passed in both modes at every corner, and the abstract check and the
trial (56 of 56 straps, no router violation, 440 of 440 pins) passed as in handoff-04. Each
bad input was rejected. The abstract and the netlists are byte-equal to those of
handoff-04, since they carry no delays.

Worst port slack by mode and corner (ns), bounded against handoff-04 without fill:

====== ====== ======================================= ================================
Mode   Corner Worst setup, bounded (unfilled)         Worst hold, bounded (unfilled)
====== ====== ======================================= ================================
func   slow   +0.859 (+1.116) ``m_axis_tready``       +0.131 (+0.287) ``bist_bm[29]``
func   typ    +1.895 (+2.048) ``m_axis_tready``       +0.025 (+0.126) ``bist_dout[62]``
func   fast   +2.507 (+2.620) ``bist_en``             +0.021 (+0.085) ``bist_dout[62]``
shift  slow   +9.302 (+9.405) ``s_axil_araddr[7]``    +0.131 (+0.287) ``bist_bm[29]``
shift  typ    +10.448 (+10.507) ``s_axil_araddr[6]``  +0.025 (+0.126) ``bist_dout[62]``
shift  fast   +11.227 (+11.262) ``s_axil_araddr[6]``  +0.021 (+0.085) ``bist_dout[62]``
====== ====== ======================================= ================================

By interface, in func mode (ns):

================== ================ ================ ================ ================
Ports              Setup slow       Setup fast       Hold slow        Hold fast
================== ================ ================ ================ ================
``s_axis_*`` in    +1.006 (+1.322)  +2.892 (+3.008)  +0.239 (+0.427)  +0.079 (+0.150)
``s_axis_tready``  +2.097 (+2.433)  +3.427 (+3.543)  +0.876 (+1.042)  +0.248 (+0.312)
``m_axis_*`` out   +2.485 (+2.725)  +3.242 (+3.333)  +0.166 (+0.331)  +0.046 (+0.110)
``m_axis_tready``  +0.859 (+1.116)  +2.645 (+2.738)  +0.315 (+0.504)  +0.080 (+0.156)
``s_axil_*`` in    +3.847 (+3.950)  +5.772 (+5.808)  +0.323 (+0.381)  +0.101 (+0.122)
``s_axil_*`` out   +5.408 (+5.584)  +6.435 (+6.489)  +0.264 (+0.322)  +0.076 (+0.097)
``bist_*`` in      +1.054 (+1.366)  +2.507 (+2.620)  +0.131 (+0.287)  +0.052 (+0.108)
``bist_dout``      +1.623 (+1.870)  +2.828 (+2.899)  +0.173 (+0.338)  +0.021 (+0.085)
``scan_out``       +3.092 (+3.350)  +4.281 (+4.381)  +0.516 (+0.683)  +0.119 (+0.183)
================== ================ ================ ================ ================

In shift mode ``scan_in`` keeps +16.022 ns of setup at slow and +0.065 ns of hold at fast
(+16.267 and +0.126 ns without fill), and ``scan_en`` +13.015 and +0.169 ns (+13.277 and
+0.221 ns). The integration notes give every corner.

The port slacks lose more than the internal paths, because the boundary check lets the
chip's registers sit anywhere from the block's early clock arrival without fill to its
late arrival with grounded fill, and that window widens by up to 163 ps at slow:

============ ====== =============== ================ ===================
Clock        Corner Early, no fill  Late, no fill    Late, grounded fill
============ ====== =============== ================ ===================
``clk``      slow   1.784           1.971            2.134
``clk``      fast   0.766           0.846            0.909
``axil_clk`` slow   1.806           1.996            2.052
``axil_clk`` fast   0.765           0.845            0.865
============ ====== =============== ================ ===================

Not checked
-----------

* The timing models were not timed against the netlist with the SPEF pair, and the chip
  side of ``read_spef -min`` and ``-max`` was not tried. The trial routes the block but does
  not time it.
* ``make signoff`` was not run on this branch. The sign-off figures are those of the
  integration build's run on the same layout, and the fill timing and power are run
  fill-03.
* The views stand on the current fill (fill-02). A redesigned fill rebuilds them through
  the content stamp, and these figures must then be taken again.
