signoff-10: sign-off of the release 1.3 layout with its designed fill
=====================================================================

``make signoff THREADS=6 SIGNOFF_JOBS=8 DENSITY_JOBS=5 FILL_JOBS=8`` on commit 3349e51
rebuilt the layout in ``build/``: the routed stages and the ECO time and repair on
OpenROAD's extraction of each stage's DEF (run rc-02), and the fill stage draws the
designed fill of fill-04, attempt c2. Placement and routing are byte-equal to release
1.2's, and the ECO added 12 cells where release 1.2's added 19. The run took 49 minutes,
24 of them in the fill stage. Its sign-off run failed only ``rebuilt``, because the views
of the new layout were not yet committed, and every other check and every own check
passed. ``make handoff`` then passed (run handoff-06), the views were committed in
01a74c3, and ``signoff run signoff/bdet.toml -j 8 --record`` on that commit gave:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 788 s
   PASS  drc          3 of 3 items passed, 827 s
   PASS  rtl          7 of 7 items passed, 830 s
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record

============================== ================== ==================
Figure                         signoff-08         signoff-10
============================== ================== ==================
Setup, func, slow              +0.822 ns          +0.822 ns
Setup, shift, slow             +1.151 ns          +1.146 ns
Hold, fast                     +0.106 ns          +0.106 ns
clk mean arrival, slow         1.879 ns           1.879 ns
Placed cells                   50,977             50,972
Cell area                      931,729 um2        931,665 um2
Wire length                    3.947 m            3.949 m
Power, test=workload, typical  76.84 mW           76.84 mW
Static IR drop, worst rail     0.087%             0.087% (1.05 mV)
Coverage, lines and branches   94.2%, 95.6%       94.2%, 95.6%
Mutants caught                 30 of 30, 20 of 20 30 of 30, 20 of 20
RTL points on random cycles    234                114
============================== ================== ==================

DRC and LVS read the GDS with the designed fill and passed, with the SRAMs as the kit's
black boxes. Shift-mode setup at slow reads 5 ps less than in signoff-08, on the 5 ns
bound to ``A_BIST_EN``, as in rc-02 on the same ECO. We did not trace which of the ECO's
changed cells moved it.

The own checks of ``make signoff`` on the same build:

.. code-block:: text

   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.37%, clock nets +2.67%
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   FILL POWER PASSED
   grounded fill adds +0.474 mW (+0.62%), switching +0.477 mW

Bounded fill timing (unfilled parasitics for early, grounded fill for late paths), worst
slack in ns:

====== ====== ================ ================ ================
Mode   Corner Setup, unfilled  Setup, bounded   Hold, bounded
====== ====== ================ ================ ================
func   slow   +0.822           +0.679           +0.278
func   fast   +2.611           +2.567           +0.100
shift  slow   +1.146           +1.068           +0.278
shift  fast   +3.412           +3.379           +0.100
====== ====== ================ ================ ================

The scan flush through all eight chains, the four-state reset check, the abstract and
boundary checks, the integration trial and the parasitics check passed, and every bad input
was rejected. The kit's extra DRC rules ran apart on a copy of the same GDS and gave no
marker (run decks-04).
