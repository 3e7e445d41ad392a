cts-01: designed clock trees
============================

Run route-01 built its trees with leaves of at most eight sinks and nothing else designed.
``clk`` got 2,143 buffers, 12 levels and 2.13 ns of insertion delay at slow, ``axil_clk``
0.60 ns, and every path between the two clocks carried about 1.5 ns of skew at slow. This
run takes the same placement (place-07) through the new tree stage, ``make cts route finish
eco THREADS=4``, with ``-o build/place/bdet.odb`` so that the edited settings did not place
the block again. Sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` checks then ran
on it (``signoff run signoff/bdet.toml --only slack,clocks,electrical,power --out
build/signoff/cts-01 -j 4``).

Cause
-----

- **Combiner region.** The tree builder places no buffer inside a placement region, also
  when the region is made inclusive. In route-01 it left the combiner's leaf buffers outside
  the region, up to 300 um from their registers, and 638 of those leaves drove one register
  on ``sg13g2_buf_16``. The tree had 631 mm of wire and stacks of single-fanout buffers that
  only padded delay.
- **Leaves.** The builder picked leaf buffers by load, mostly ``sg13g2_buf_4`` and larger,
  and 1,772 leaves held 4.8 sinks on average.
- **axil_clk.** Its 59 registers sat behind a three-level tree, 1.5 ns ahead of ``clk``.

The trials of the tree step alone on the placed database that decided the settings are in
``tools/logs/cts-01.txt``. They were run with a scratch script that stops after the tree and
is not kept.

Fix
---

- The region is taken down for the tree build and put back with its box and members.
- Leaves are eight registers on ``sg13g2_buf_2`` and span at most 100 um, derived in the
  specification (section Clocking). The levels above keep the builder's own slew aim. With a
  looser aim the same leaves made a tree about 0.3 ns slower.
- Each SRAM's clock pins get a buffer that climbs the tree until the advance of the
  specification is met at slow and fast on the tree stage's estimates, with a repeater
  every 400 um from the buffer to the SRAM. Without repeaters the correlator state reached
  only 0.27 ns at fast in a trial, against 0.31 needed.
- ``axil_clk`` gets ``sg13g2_buf_4`` stages ahead of its root until its mean meets the ``clk``
  mean as nearly as slow and fast allow together (nine stages).

Tree stage report (``build/cts/clock.rpt``, estimates):

.. code-block:: text

   clock     buffers leaves sinks/leaf   corner    mean     min     max  spread
   clk          1557   1276      6.71   slow    1.772   1.728   1.836   0.108
   clk          1557   1276      6.71   fast    0.832   0.790   0.898   0.108
   axil_clk       31     15      3.93   slow    1.851   1.841   1.863   0.021
   axil_clk       31     15      3.93   fast    0.803   0.792   0.815   0.022
   clk less axil_clk: -0.079 ns slow, 0.028 ns fast
   hold buffers: 129

Result
------

Sign-off's timing passed with setup +0.797 ns at slow and hold +0.097 ns at fast, the clock
checks passed, and the power on ``test=workload`` fell from 94.7 to 76.5 mW, 17.7 mW of it
in the clock network. The before and after figures are in run cts-02, which differs from this
one only in the SRAM advance.

Two misses remained:

- **SRAM advance at slow.** On the extracted layout the advance read lower than the tree
  stage's estimate by up to 0.11 ns, so two SRAMs fell short of the specification at slow.
  Their hold still passed at every corner (worst SRAM pin group +0.10 ns at fast). Run
  cts-02 asks the tree stage for 0.10 ns more.

  ============================= ====== ========= ===========
  SRAM                          needed estimate  sign-off
  ============================= ====== ========= ===========
  CFAR rows (256x64)            0.78   0.844     0.755
  partial magnitudes 2 (256x48) 0.81   0.871     0.763
  ============================= ====== ========= ===========

- **Slew at slow.** ``electrical`` failed on one net of the BIST read multiplexer:

  .. code-block:: text

     fail slew/func/slow_1p08V_125C: 2 pins over; worst remap13040/B 2.617 ns (at most 2.507), u_bist._0625_/Y 2.602 ns (at most 2.507)

  The net runs 454 um from ``u_bist._0625_`` (an ``sg13g2_a22oi_1`` at x = 1,070 um,
  y = 854 um) across the lower quad row to a gate at y = 402 um. It is the same net in the
  place-07 placement, where the estimate gives it 1.78 ns. Routed around the SRAMs it
  reached 2.35 ns or less in route-01 and 2.62 ns here. The tree stage does not repair data
  nets, and the later stages repair slew on their own extraction without a margin for
  sign-off's slow-corner parasitics, so this stays open for the routing and ECO stages.

Not run here: the other sign-off checks (DRC, LVS, equivalence, gate-level simulation and
the rest), and the figures at typical of the tree stage, which loads only slow and fast.
