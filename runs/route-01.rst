route-01: clock trees, routing and the ECO stage
================================================

This run takes the placement of place-07 (place-05 with a buffer on every port and the
scan outputs cleaned, 47,143 cells, zero overflow in the combiner region, 154 elsewhere)
through ``make cts route finish eco`` at 8 threads, in about four minutes.

- **Clock trees.** clk got 2,143 buffers and axil_clk 13, with leaves of at most eight
  sinks. The tree builder ran with a skew bound of 0.3 ns (the setting is in
  ``tools/logs/route-01.txt``) because unbounded it spent 0.8 ns of skew on data paths. Leaf buffers that repair would have left outside the combiner's
  region are moved to their registers and join the region's group before legalization.
- **SRAM clock advance (DR-08).** Each SRAM's clock pins move up the tree to the first net
  early enough for an advance of the data and mask hold value less 0.30 ns, which the
  specification derives (0.55 ns for the 256x32, 0.69 ns for the 256x64 and 64x64,
  0.72 ns for the 256x48). The advance reached 0.52 to 0.79 ns.
- **Repair.** After the tree the SDC is read again with the tree built, and setup and hold
  are repaired at 0.1 ns of hold margin (1,053 hold buffers).
- **Routing.** Global and detailed routing on Metal1 to Metal5 ended with 0 router
  violations and 0 antenna violations, 3.97 m of wire. The flow's own slow-corner figure
  then shows -0.40 ns, on ``scan_en`` paths into the flops' SCE pins, which the flow times
  because it leaves ``scan_en`` free. Sign-off holds it at 0 in func mode.
- **ECO.** The scripted ECO on the routed database repaired slew, setup and hold (0.03 ns
  margin), resized or added 176 cells and routed 322 nets again, with 0 violations.

================= =========== ============ ==========
Flow figure (ns)  after tree  after route  after ECO
================= =========== ============ ==========
setup, slow       +0.001      -0.401       +0.013
hold, slow        +0.156      +0.133       +0.181
setup, fast       +2.412      +2.443       +2.444
hold, fast        +0.100      +0.061       +0.072
================= =========== ============ ==========

Hold slack after the tree on every SRAM data, mask and test pin (ns, worst of each group;
the CFAR rows, correlator state and channelizer history write whole words and tie their
masks, which have no timed path):

======================== ====== ===== ===== ========= ==========
SRAM                     corner data  mask  BIST data BIST other
======================== ====== ===== ===== ========= ==========
CFAR rows                slow   0.16  \-    0.60      1.09
CFAR rows                fast   0.11  \-    0.31      0.47
partial magnitudes 0     slow   0.27  0.65  0.89      1.72
partial magnitudes 0     fast   0.14  0.28  0.40      0.75
partial magnitudes 1     slow   0.65  1.17  1.32      1.75
partial magnitudes 1     fast   0.28  0.53  0.63      0.82
partial magnitudes 2     slow   0.61  0.93  0.63      1.79
partial magnitudes 2     fast   0.35  0.38  0.29      0.78
partial magnitudes 3     slow   1.13  1.04  1.08      1.80
partial magnitudes 3     fast   0.48  0.52  0.54      0.80
correlator history       slow   0.40  0.51  0.73      2.11
correlator history       fast   0.16  0.21  0.43      0.94
correlator state         slow   0.73  \-    1.50      1.91
correlator state         fast   0.28  \-    0.79      0.84
channelizer history      slow   0.52  \-    0.67      0.84
channelizer history      fast   0.20  \-    0.30      0.36
======================== ====== ===== ===== ========= ==========

Not covered here: the inter-clock latency. The axil_clk tree (0.6 ns) is not balanced
with the clk tree (about 1.9 ns), so paths between the two clocks carry about 1.3 ns of
skew. They meet timing at every corner in sign-off.
