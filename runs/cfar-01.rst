cfar-01: running column sums, synthesis and placement
=====================================================

Release 1.5 replaces the CFAR's 15 reads of the rows SRAM per group by running column sums
in a gated store of 16 stages, with one group per row rebuilt from the SRAM (specification,
section CFAR). The store adds 896 registers and the 56 column-sum registers go, so the
run had to show that the scan netlist still fits the outline.

Run
---

``make place THREADS=4`` and ``make check-floorplan`` on commit 4fda443, with release 1.4's
floorplan, pins and settings.

.. code-block:: text

   Note: [FLOW-040] 34971 cells, 9444 of them registers, area 1271595.9; the clock of 7.27 ns is met with 0.12 ns to spare
   FLOORPLAN cells 839091 um2, SRAMs 569738 um2, core 2098.08 x 1398.60 um, utilization 48.01%
   scan netlist utilization 48.01% (1408829 um2)
   OUTLINE CHECK PASSED
   FLOORPLAN CHECK PASSED

Results
-------

========================================== ================== ==================
Figure                                     release 1.4        cfar-01
========================================== ================== ==================
Synthesized cells                          33,787             34,971
Registers                                  8,602              9,444
Clock gates                                94                 98
Scan netlist utilization (bound 48.5%)     46.05%             48.01%
Placed cells                               40,973             42,668
Overflow at placement, region / all        0 / 19             0 / 33
Setup at placement, slow, ideal clocks     +0.189 ns          +0.546 ns
========================================== ================== ==================

The release 1.4 column is run gating-02. The utilization is 0.49 point under the bound,
about 225 scan flops, against the 0.6 point that the specification estimated. The latest
path in synthesis is the CFAR's threshold multiply, not the store's update.

Not run
-------

The clock tree, routing, the ECO, sign-off's layout and timing checks, the power of the
workload and the reset tree's 5 ns reach were not run on this netlist. The gated subtree
of the store (840 registers under one gate) is therefore not yet balanced or timed.
