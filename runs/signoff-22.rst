signoff-22: release 1.7's layout signed off in the working build
=================================================================

The layout of run signoff-21 went through the fill stage again with Metal2 and Metal3 at
36% (commit 280631b), the views were written and committed (d791c18), and ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--record`` ran in the working build in 22 minutes with status 0.
The record is in commit b54957f.

.. code-block:: text

   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_cycles_per_subband=4 synth_cells=35017 die_area_um2=3.0106e+06 core_area_um2=2.9344e+06
            cell_area_um2=9.9909e+05 wire_length_um=4.2507e+06 power_mw=61.119 period_ns=7.2727
            setup_slack_ns=0.80365 hold_slack_ns=0.086966
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.98%, clock nets +2.41%
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   FILL POWER PASSED
   PASS the committed SRAM additions equal the recount within 0.1 mW
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   PASS: reset state, 9694 storage cells held in reset at each of 2 resets, no control output unknown after reset
   ABSTRACT CHECK PASSED
   TRIAL PASSED
   PARASITICS CHECK PASSED

Every bad input of the own checks was rejected. The worst setup path at slow now ends at
the MIN_METRIC shadow of the counters, from ``s_axis_tvalid`` (+0.804 ns), where release
1.6's ended at the control unit's sweep address (+0.871 ns). Sign-off's RTL check left
114 of 30,404 compare points to 20,000 random cycles.

================================= ================= =================
Figure                            release 1.6       release 1.7
                                  (signoff-20)      (signoff-22)
================================= ================= =================
Synthesized cells                 34,986            35,017
Placed cells, cell area           49,803, 1.004 mm2 49,636, 0.999 mm2
Wire length                       4.47 m            4.25 m
Setup at slow, func and shift     +0.871, +0.966 ns +0.804, +1.037 ns
Hold at fast                      +0.088 ns         +0.087 ns
Bounded setup and hold            +0.830, +0.924,   +0.756, +0.946,
                                  +0.083 ns         +0.080 ns
Fill capacitance, clock nets      +7.82%, +2.28%    +7.98%, +2.41%
Setup lost to the fill            14 ps, 42 ps      24 ps, 91 ps
Static IR drop (worst rail)       0.114%            0.081%
Workload power, grounded fill     61.80, 62.22 mW   61.12, 61.52 mW
Worst port setup and hold         +0.842, +0.081 ns +0.761, +0.076 ns
Coverage, lines and branches      94.4%, 95.5%      94.4%, 95.5%
================================= ================= =================

Other runs on the same build
----------------------------

============================================ ============================================
Run                                          Result
============================================ ============================================
``make reset-reach``                         ``rst_n`` 3.868 ns at slow, 2.402 typical,
                                             1.578 fast, to 9,623 reset pins; margin
                                             1.132 ns against 5 ns; ``axil_rst_n``
                                             2.638 ns to 71 pins
``make arc-compare`` (slow and fast)         ARC CHECK PASSED
``make power-units``                         51.78 mW without the SRAM addition, within
                                             0.00% of sign-off's; spares 1.495 mW (252
                                             flops, clock pins 1.458 mW)
``make spare-reach`` on the final DEF        every unit within its reach, table in the
                                             specification
``make cfar-upset cfar-upset-broken``        the store equal to its shadow again 209
                                             moves after the upset (bound 512); the copy
                                             without the rebuild fails
============================================ ============================================

``make revision-compare``, whose reference is release 1.4's RTL, ran on this RTL and
stopped at the first report, as it must now that the entry metric changed:

.. code-block:: text

   MISMATCH at 588557.502 ns (cycle 80935): m_axis_tdata is 0000006605100005, the last release gives 0000006605100012

Not run on this layout: ``make rc-compare`` and the metal ECO trial.
