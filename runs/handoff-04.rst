handoff-04: views of the release 1.2 layout
===========================================

The layout was placed and routed again with the flow's own RC settings (run rc-01) and
filled by the flow's fill stage (run fill-02), and it was signed off in signoff-08 (commit
7158f2f). The view writer and the checks did not change. ``make handoff`` wrote the views
from that layout into ``build/handoff``, and they are committed in ``views/`` (commit
e9c0ca6). Sign-off's rebuilt check found all 7 committed views equal to the rebuilt ones.
We then ran ``make check-parasitics`` against the sign-off folder of signoff-08, the
parasitics, abstract and boundary checks with their bad inputs, ``make trial`` (run
trial-02) and ``make rc-compare``.

Results
-------

.. code-block:: text

   PARASITICS slow: 51604 nets of sign-off, 51604 in the views (0 only there, 0 missing); worst R 0.000% (), worst C 0.000% (net8019); over 1%: R 0, C 0
   PARASITICS typ: 51604 nets of sign-off, 51604 in the views (0 only there, 0 missing); worst R 0.000% (), worst C 0.000% (); over 1%: R 0, C 0
   PARASITICS fast: 51604 nets of sign-off, 51604 in the views (0 only there, 0 missing); worst R 0.000% (), worst C 0.000% (u_cluster\._05416_); over 1%: R 0, C 0
   ARRIVAL func slow clk: views 1.8774 ns, sign-off 1.8787 ns, difference -1.3 ps
   ARRIVAL func typ clk: views 1.2017 ns, sign-off 1.2046 ns, difference -2.9 ps
   ARRIVAL func fast clk: views 0.8059 ns, sign-off 0.8061 ns, difference -0.2 ps
   ARRIVAL func slow axil_clk: views 1.9008 ns, sign-off 1.9009 ns, difference -0.1 ps
   PARASITICS CHECK PASSED
   BOUNDARY CHECK PASSED in func mode at slow
   BOUNDARY CHECK PASSED in func mode at typ
   BOUNDARY CHECK PASSED in func mode at fast
   BOUNDARY CHECK PASSED in shift mode at slow
   BOUNDARY CHECK PASSED in shift mode at typ
   BOUNDARY CHECK PASSED in shift mode at fast
   FAIL m_axis_tvalid misses setup by 1.414 ns in func mode at slow
   BOUNDARY CHECK FAILED in func mode at slow: 1 faults
   ABSTRACT CHECK PASSED
   ABSTRACT CHECK FAILED: 12 faults
   FAIL slow: net clk total R 78.936 against sign-off's 315.744
   FAIL slow: net clknet_0_axil_clk total C 0.0968898 against sign-off's 0.09499
   PARASITICS CHECK FAILED: 2 faults

The three failures are the bad inputs, which the checks reject as they should. The shift
mode gives the same arrivals as the functional mode at every corner.

Worst port slack by mode and corner (ns, from ``check_boundary_*.log``):

====== ====== ============================ ==============================
Mode   Corner Worst setup                  Worst hold
====== ====== ============================ ==============================
func   slow   +1.116 ``m_axis_tready``     +0.287 ``bist_bm[29]``
func   typ    +2.048 ``m_axis_tready``     +0.126 ``bist_dout[62]``
func   fast   +2.620 ``bist_en``           +0.085 ``bist_dout[62]``
shift  slow   +9.405 ``s_axil_araddr[7]``  +0.287 ``bist_bm[29]``
shift  typ    +10.507 ``s_axil_araddr[7]`` +0.126 ``bist_dout[62]``
shift  fast   +11.262 ``s_axil_araddr[7]`` +0.085 ``bist_dout[62]``
====== ====== ============================ ==============================

The scan ports in shift mode have at least +13.277 ns of setup (``scan_en`` at slow) and
+0.126 ns of hold (``scan_in[3]`` at fast).

========================================== ======================= =======================
Figure                                     handoff-03 (route-04)   handoff-04
========================================== ======================= =======================
Nets compared with sign-off                50,367                  51,604
``clk`` mean arrival, slow / typ / fast    1.694 / 1.109 / 0.763   1.877 / 1.202 / 0.806
``axil_clk`` mean arrival, slow / fast     1.738 / 0.720           1.901 / 0.805
Sign-off's ``clk`` mean, slow / fast       1.699 / 0.765           1.879 / 0.806
Largest arrival difference from sign-off   5.5 ps                  2.9 ps
Worst port setup slack (func, slow)        +0.777 ns               +1.116 ns
Worst port hold slack (func, fast)         +0.043 ns               +0.085 ns
Worst ``scan_in`` hold (shift, fast)       +0.071 ns               +0.126 ns
Worst ``scan_en`` hold (shift, fast)       +0.077 ns               +0.221 ns
========================================== ======================= =======================

The clocks arrive about 0.18 ns later at slow than on route-04, because the tree builder
now sees the kit's via resistance (run rc-01). The worst setup port is still ``m_axis_tready``. Its input buffer is now a plain ``sg13g2_buf_1``, where route-04
had a delay cell of 0.63 ns at slow. The worst hold moved from ``m_axis_tdata[37]`` to
``bist_dout[62]`` and rose by 42 ps.

The abstract differs from that of handoff-03 only in the antenna areas of the pins. The
pins, the outline, the obstructions and the 56 TopMetal1 straps are unchanged.

``make rc-compare`` fails on the flow's setup at slow, as in rc-01. It compares the flow's
own figures with sign-off's and does not touch the views:

.. code-block:: text

   route  setup slow                 0.7430         0.8223            -79.3  over
   eco    hold fast                  0.1020         0.1056             -3.6
   eco    axil_clk slow arrival      1.9074         1.9009             +6.5
   RC CHECK FAILED: 2 faults, limit 50 ps

Not checked
-----------

The timing models were not timed against the netlist (last done in handoff-02 on
route-04). The scan flush and the reset-state simulation were not repeated on the new
final netlist. Its chains hold 1,220 flops (chains 0, 1, 2, 4, 5), 1,221 (3 and 6) and 59
(7), as before. The views and the port slacks are of the layout without its fill, as
sign-off times it. The fill's effect on timing is in fill-02.
