signoff-17: release 1.5 signed off
==================================

Run signoff-16 failed two of the fill's limits on release 1.5's first layout (total
capacitance +8.09%, setup loss 207 ps). The same build took the fixes below through the
ECO and fill stages again (``make eco`` at 8 threads; placement, trees and routing came
out byte-equal, since only the ECO's settings changed), the views were written and
committed (commit 672d23b), and ``make signoff SIGNOFF_OPTIONS=--record`` gave SIGNOFF PASS
with every own check passing.

Fixes and what each gave
------------------------

``make fill-timing`` was run after each fill, before the views:

=========================================================== ============ ========== ===========
Fill and ECO                                                capacitance  setup loss Metal5
                                                                         (func)     window
=========================================================== ============ ========== ===========
signoff-16: release 1.4's targets, 0.8 um test gap M2, M3   +8.09%       206.9 ps   25.2%
ECO to 1.0 ns, critical nets, Metal1 and Metal5 at 36%      +7.96%       65.4 ps    24.9%
and Metal5 test gap 0.8 um, window floor 26%                +8.08%       67.3 ps    26.6%
Metal5 test gap back at 1.2 um, TopMetal1 at 27% (final)    +7.96%       65.4 ps    25.2%
=========================================================== ============ ========== ===========

* The ECO repairs functional setup up to a 1.0 ns margin after its hold repair: 143 cells
  new or resized, 330 nets routed again, functional setup at slow +0.823 to +0.909 ns. The
  port paths from ``s_axis_tvalid`` into the counters stay the worst, at +0.906 ns.
* The 199 nets of the 29 functional endpoints under 1.0 ns keep the clock nets' gaps from
  the fill (``flow/critical_nets.tcl``). The loss fell from 207 to 65 ps.
* Metal1 and Metal5 aim at 36%. At that target Metal5's window at (400, 0) um fell to
  24.9%, under the kit's 25%, and a window that the fill's level would leave under 26% now
  takes all the room of its tiles, which gives 25.2%. A Metal5 gap of 0.8 um from the
  memory-test wires gave 26.6% but 8.08% of capacitance, so it was taken back. TopMetal1 aims
  at 27%; it has no window rule.

Sign-off
--------

.. code-block:: text

   PASS  power        4 of 4 items passed, 361 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_subband=4 synth_cells=34986 die_area_um2=3.0106e+06 core_area_um2=2.9344e+06
            cell_area_um2=9.5402e+05 wire_length_um=4.2683e+06 power_mw=58.947 period_ns=7.2727
            setup_slack_ns=0.90634 hold_slack_ns=0.073768
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record

============================================== ========================================= ===================
Figure                                         release 1.5 (this run)                    release 1.4
============================================== ========================================= ===================
Workload power at typical, SRAMs counted       58.95 mW (59.36 mW with grounded fill)    66.52 mW (power-02)
Setup at slow, func and shift                  +0.906, +1.273 ns                         +0.846, +1.080 ns
Hold at fast                                   +0.074 ns                                 +0.094 ns
Setup and hold with the fill bounded           +0.836 (func), +1.172 (shift), +0.067 ns  +0.784, +1.012, +0.093 ns
Net capacitance of the fill, total and clock   +7.96%, +2.34%                            +7.95%, +2.29%
Setup lost to the fill, func and shift         65.4 ps, 101.0 ps                         52 ps, 68 ps
Static IR drop, VDD and VSS                    0.080% (0.96 mV), 0.066% (0.79 mV)        0.121% (signoff-12)
Density, kit's rules                           TM2.c only                                TM2.c only
Worst port setup and hold from the views       +0.860 ns (s_axis_tvalid, slow),          +1.116, +0.090 ns
                                               +0.091 ns (s_axil_arready, fast)
Shift-mode models                              setup +9.005 ns, hold +0.091 ns           +9.239, +0.090 ns
Views' clock arrivals against sign-off's       within 1.3 ps                             within 1.8 ps
Synthesized cells, registers                   34,986, 9,444                             33,787, 8,602
Scan netlist at the floorplan                  48.02% (bound 48.5%)                      46.05%
Placement: setup at slow, overflow             +0.199 ns; 0 in the combiner region,      +0.189 ns; 0, 19
                                               23 elsewhere
============================================== ========================================= ===================

The worst IR points are ``u_polyphase._3106_`` at (12.48, 295.33) um on ``VDD`` and
``clkbuf_7_1__f_clk`` at (158.16, 298.23) um on ``VSS``, and the drop takes each SRAM's
counted addition (run power-02). Sign-off's RTL check leaves 115 of 30,410 compare points
to random cycles. Mutants: 30 of 30 and 19 of 20, 28 and 18 by the design's bench alone,
with mutant 91 (the cluster row span without its reset) the one survivor, as mutant 92
was in release 1.4's draw.

Own checks
----------

All passed, each with its bad input rejected: the density rules (TM2.c only), fill
timing bounded, fill capacitance and setup loss, fill power, the SRAM additions against
their recount (equal within 0.1 mW; the raised copy fails), the scan flush (8 chains of
1,340 or 1,341 and 59 flops), the reset state (9,444 storage cells held at both resets),
the span proof, the abstract, boundary (both modes, every corner), trial and parasitics
checks.

.. code-block:: text

   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.96%, clock nets +2.34%
   FILL SETUP LOSS PASSED: at most 150 ps in every mode at slow_1p08V_125C
   grounded fill adds +0.413 mW (+0.70%), switching +0.411 mW
   PASS the committed SRAM additions equal the recount within 0.1 mW
   PASS: reset state, 9444 storage cells held in reset at each of 2 resets, no control output unknown after reset

``make reset-reach`` on the layout: ``rst_n`` reaches its synchronizer in 0.358 ns at slow
and ``axil_rst_n`` its own in 0.287 ns; from the synchronizers' outputs the release reaches
the farthest flop of ``clk`` in 4.224 ns (recovery +2.164 ns) and of ``axil_clk`` in 1.892 ns.
The assertion is not timed past the synchronizers.

Not run or not checked
----------------------

* The fill's margins are thin: total capacitance 7.96% against 8%, Metal2 35.3% and the
  lowest Metal5 window 25.2% against the kit's 35% and 25%.
* The nets kept at the clock gaps follow this layout's timing, so the list is made again on
  every layout, and another layout can keep other nets.
* The reset assertion's reach is an estimate (about 4.9 ns at slow).
