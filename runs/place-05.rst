place-05: no cells in the quad channels
=======================================

A placement blockage covers the channel between the two SRAMs of each quad row, so the
channel keeps its vertical tracks for the buses that cross the rows. This is the run
that the flow now builds (the same figures came out of ``make place``).

========================= ============ ============
Figure                    place-04     place-05
========================= ============ ============
Cells                     46,747       46,609
Utilization (%)           49.6         49.6
WNS / TNS, slow (ns)      +0.72 / 0    +0.84 / 0
Hold WNS slow / fast (ns) -0.53 / -0.22 -0.51 / -0.22
Overflow, combiner region 430          0
Overflow, total           2,530        145
========================= ============ ============

The utilization is 48.0% on the scan netlist at the floorplan and 49.6% after the
placement's buffers. The 145 gcell edges that stay over are all vertical, in the lower
quad row's channel (48 and 45 per 100 um bin). ``make check-floorplan`` passes (8 chains
of 1,220 or 1,221 clk flops and 59 axil_clk flops), ``make check-floorplan-bad`` fails
as intended, and the equivalence check of the placed netlist passes.

Not done here: hold repair, which follows the clock tree. The worst hold paths end on
the CFAR rows SRAM's data pins (-0.51 ns slow).
