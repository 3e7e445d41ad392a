handoff-06: views of the release 1.3 layout with the designed fill
===================================================================

The views of handoff-05 bounded the fill of release 1.2 (run fill-02) on the layout of
signoff-08. Since then the ECO repairs on OpenROAD's extraction of the DEF and adds 12
cells instead of 19 (run rc-02), and the fill is the designed fill of run fill-04
(attempt c2). Both change the parasitics, so every timing model, SPEF file and stand-alone
constraint set had to be written again. The abstract and the netlists without supplies
carry no delays.

Change
------

No view script changed. The views rule rebuilt every view through its content stamp,
which covers the ECO's DEF and the fill shapes, in the build of run signoff-10 (commit
3349e51), with early paths on the unfilled extraction and late paths on the grounded-fill
extraction as in handoff-05. ``make copy-views`` put the abstract and the six timing
models into ``views/`` (commit 01a74c3). They are byte-equal to the build's, and the
abstract is byte-equal to that of handoff-04. Sign-off's check of the committed views
against the rebuilt ones failed in the first sign-off run of signoff-10, because
``views/`` still held release 1.2's models at commit 3349e51, and passed (7 of 7) in its
run with record on commit 01a74c3.

Results
-------

``make handoff`` passed every check on the rebuilt views in signoff-10's build, and each
bad input was rejected:

.. code-block:: text

   PARASITICS slow: 51599 nets of sign-off's extraction, 51599 in the views (0 only there, 0 missing); ...; over 1%: R 0, C 0
   PARASITICS slow fill: 51599 nets of the fill timing's extraction, 51599 in the views (0 only there, 0 missing); ...; over 1%: R 0, C 0
   ARRIVAL func slow clk: views 1.8774 ns, sign-off 1.8787 ns, difference -1.3 ps; bounded mean 1.8876 ns
   ARRIVAL func typ clk: views 1.2017 ns, sign-off 1.2046 ns, difference -2.9 ps; bounded mean 1.2079 ns
   PARASITICS CHECK PASSED
   ABSTRACT CHECK PASSED
   BOUNDARY CHECK PASSED in func mode at slow
   BOUNDARY CHECK PASSED in shift mode at fast
   TRIAL grid VDD: 28 of 28 block straps connected, 392 TopVia2 arrays of 1960 cuts
   TRIAL router violations: 0
   TRIAL pins reached: 440 of 440
   TRIAL PASSED
   FAIL slow fill: net clk total R 78.936 against the fill timing's 315.744
   PARASITICS CHECK FAILED: 4 faults

The last two lines are from the bad SPEF pair, which the parasitics check rejected as it
should. Every net's total resistance and capacitance equals sign-off's extraction in the
unfilled files and the fill timing's grounded extraction in the ``_fill`` files at every
corner, and the views' mean arrivals without fill lie within 2.9 ps of sign-off's. The
boundary check passed in both modes at every corner.

Worst port slack by mode and corner (ns), bounded, beside handoff-05 (release 1.2's fill,
bounded) and handoff-04 (release 1.2 without fill):

====== ====== ================================ ======== ======== ============================ ======== ========
Mode   Corner Worst setup, handoff-06          handoff  handoff  Worst hold, handoff-06       handoff  handoff
                                               -05      -04                                   -05      -04
====== ====== ================================ ======== ======== ============================ ======== ========
func   slow   +1.026 ``m_axis_tready``         +0.859   +1.116   +0.274 ``bist_bm[29]``       +0.131   +0.287
func   typ    +1.996 ``m_axis_tready``         +1.895   +2.048   +0.113 ``bist_dout[62]``     +0.025   +0.126
func   fast   +2.574 ``bist_en``               +2.507   +2.620   +0.077 ``bist_dout[62]``     +0.021   +0.085
shift  slow   +9.352 ``s_axil_araddr[7]``      +9.302   +9.405   +0.274 ``bist_bm[29]``       +0.131   +0.287
shift  typ    +10.478 ``s_axil_araddr[6]``     +10.448  +10.507  +0.113 ``bist_dout[62]``     +0.025   +0.126
shift  fast   +11.245 ``s_axil_araddr[6]``     +11.227  +11.262  +0.077 ``bist_dout[62]``     +0.021   +0.085
====== ====== ================================ ======== ======== ============================ ======== ========

By interface in func mode, setup at slow and hold at fast (ns):

================== ========== ======== ======== ========== ======== ========
Ports              Setup      handoff  handoff  Hold       handoff  handoff
                   handoff-06 -05      -04      handoff-06 -05      -04
================== ========== ======== ======== ========== ======== ========
``s_axis_*`` in    +1.178     +1.006   +1.322   +0.142     +0.079   +0.150
``s_axis_tready``  +2.256     +2.097   +2.433   +0.303     +0.248   +0.312
``m_axis_*`` out   +2.665     +2.485   +2.725   +0.102     +0.046   +0.110
``m_axis_tready``  +1.026     +0.859   +1.116   +0.146     +0.080   +0.156
``s_axil_*`` in    +3.897     +3.847   +3.950   +0.120     +0.101   +0.122
``s_axil_*`` out   +5.478     +5.408   +5.584   +0.095     +0.076   +0.097
``bist_*`` in      +1.236     +1.054   +1.366   +0.104     +0.052   +0.108
``bist_dout``      +1.841     +1.623   +1.870   +0.077     +0.021   +0.085
``scan_out``       +3.288     +3.092   +3.350   +0.175     +0.119   +0.183
================== ========== ======== ======== ========== ======== ========

In shift mode ``scan_in`` keeps +16.214 ns of setup at slow and +0.123 ns of hold at fast
(+16.022 and +0.065 ns in handoff-05, +16.267 and +0.126 ns without fill), and
``scan_en`` +13.155 and +0.217 ns (+13.015 and +0.169 ns, +13.277 and +0.221 ns). The
integration notes give every corner.

The worst slack of each interface now lies within 0.18 ns of release 1.2's unfilled figure
for setup at slow and within 10 ps for hold at fast, where handoff-05 lost up to 0.34 ns
and 76 ps. The boundary check places the chip's
registers anywhere from the block's early clock arrival without fill to its late arrival
with grounded fill, and the designed fill keeps off the clock wires, so that window widens
by 21 ps at most instead of 163 ps:

============ ====== =============== ================ ======================= =======================
Clock        Corner Early, no fill  Late, no fill    Late, grounded fill     Late, grounded fill
                                    (handoff-04)     (handoff-06)            (handoff-05)
============ ====== =============== ================ ======================= =======================
``clk``      slow   1.784           1.971            1.992                   2.134
``clk``      fast   0.766           0.846            0.854                   0.909
``axil_clk`` slow   1.806           1.996            2.002                   2.052
``axil_clk`` fast   0.765           0.845            0.847                   0.865
============ ====== =============== ================ ======================= =======================

The unfilled means of this layout equal release 1.2's to the picosecond (``clk`` 1.877,
1.202 and 0.806 ns at slow, typical and fast), so we take the late column of handoff-04
for this layout without fill. The late arrival without fill was not recorded again.

Not checked
-----------

* The model writer's treatment of the SPEF pair was compared arc by arc in handoff-05 on
  release 1.2's fill, and that comparison was not repeated.
* The timing models were not timed against the netlist with the SPEF pair, and the chip
  side of ``read_spef -min`` and ``-max`` was not tried. The trial routes the block but does
  not time it.
