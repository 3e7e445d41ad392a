cfar-02: running column sums, layout and workload power
=======================================================

The placement of run cfar-01 was taken through the clock tree, routing and the ECO, and
sign-off's power, slack, clocks and electrical checks were run on the ECO's DEF. The aim
was the workload power of release 1.5 against release 1.4's 58.13 mW (run signoff-12).

Run
---

``make cts route finish eco THREADS=4 -o build/place/bdet.odb`` on commit cc06ba6, then
``signoff run signoff/bdet.toml --only power,slack,clocks,electrical -j 4``. The fill step
of the ECO was stopped before it finished, because it starts seven jobs by default, so no
filled GDS exists and the figures are without fill, as in signoff-12.

.. code-block:: text

   PASS  power        4 of 4 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  clocks       16 of 16 items passed, 251 s
   figures: power_mw=50.856 period_ns=7.2727 setup_slack_ns=0.92189 hold_slack_ns=0.097149

Results
-------

========================================= ================== ==================
Figure (typical, test=workload)           signoff-12 (1.4)   cfar-02
========================================= ================== ==================
Total power                               58.13 mW           50.86 mW
SRAMs                                     14.53 mW           8.45 mW
Registers                                 26.23 mW           25.93 mW
Clock network                             10.14 mW           9.49 mW
Combinational                             7.23 mW            6.99 mW
Setup at slow, func                       +0.846 ns          +0.922 ns
Hold at fast                              +0.094 ns          +0.097 ns
Worst gated branch against free, slow     +0.060 ns          +0.080 ns
========================================= ================== ==================

The SRAM figure falls by 6.08 mW, the CFAR rows' reads. The store's 840 registers under one
gate arrive 0.013 ns before the free registers at slow and 0.016 ns at fast. The worst
gated branch is the counters' dropped-report gate at +0.080 ns, over the tree stage's aim
of 0.05 ns, with every hold slack positive.

Sign-off counts an SRAM's enables as independent, which left about 8.4 mW out on release
1.4 (run power-01). That correction was not recomputed for this layout. From the Liberty
access energies the CFAR rows draw 5.2 mW less, so the 66.5 mW estimate for release 1.4
becomes about 61.3 mW.

Not run
-------

Fill, DRC, LVS, antenna, grid, IR drop, the RTL and structure checks, gate-level
simulation, the hand-off views and a whole sign-off run.
