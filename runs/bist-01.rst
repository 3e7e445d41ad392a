bist-01: memory-test registers behind a clock gate
==================================================

In release 1.4 the BIST unit's 149 input registers sampled the static memory-test ports in
every cycle. The 146 that feed the SRAMs' test pins now run on a gated branch of ``clk``
whose enable is ``bist_hold_next & clk_reset_n`` (specification, section Clocking,
Memory-test registers, after review findings BG-01 to BG-07). The select and ``bist_dout``
stay on ``clk``. Each SRAM wrapper asserts that its test memory enable is low whenever
``A_BIST_EN`` is.

Function
--------

Every run below was made on the RTL of commit b256d2c, with the release compare of commit
455281d.

* ``make bench SIM_THREADS=4``: all 11 runs pass in Verilator, with ``FIGURE
  cycles_per_subband 4.000`` in the workload.
* ``make sim SIM_THREADS=4``: all 11 runs pass in the four-state simulator, with the same
  figure, so the bank is 0 after the testbench's reset although its gate is closed
  (BG-07).
* ``make clock-gate-bench``: ``95 clock gates checked, 95 with their enable high at a
  reset, 22 targeted resets``, BENCH PASS. A copy without the reset term in the enable
  fails on the new gate (BG-02):

  .. code-block:: text

     BENCH FAIL: clock_gate_tb.dut.u_bist.u_test_input_gate.u_cell.u_check: enable is 1 after rst_n fell, before the next clk edge
     BENCH FAIL: clock_gate_tb.dut.u_bist.u_test_input_gate.u_cell.u_check: gated clock rose at 183007.516 ns while rst_n is low

* ``make revision-compare``: every port equals release 1.4's RTL (d15451e) in every cycle
  on seeds 1 to 3 of 2 million cycles, with 13, 24 and 16 sessions, 6, 12 and 6 of them cut
  by a reset and 4, 2 and 4 of those held through it. ``bist_men`` now moves at random
  between sessions. ``make revision-compare-broken`` still fails on its CFAR copy, and
  the new ``make revision-compare-gate-broken`` stops on a copy whose memory-test gate is
  held open (``bdet_sram: test memory enable high outside a session``).
* ``signoff run signoff/bdet.toml --only lock,design,bench,coverage,mutants --out
  build/signoff/function -j 4``: all five pass. Coverage is 94.4% of lines and 95.4% of
  branches. Mutants: 30 of 30 caught, and 19 of 20 in control logic with mutant 94 set
  aside by rule. The one survivor is mutant 92 (``u_cluster.g_entry[0].row_span is never
  reset``), the same as in run mutants-02. No mutant of this draw falls on the new enable,
  and mutant 107 (``'bist_en | q1 | q2' inverted``, in the logic of ``bist_hold_next``) is
  caught by ``test=registers``.

Layout and power
----------------

``make place THREADS=4`` and ``make check-floorplan`` pass (``OUTLINE CHECK PASSED``,
``FLOORPLAN CHECK PASSED``). The layout was then taken through ``make
build/eco/bdet.odb THREADS=4`` (clock trees, routing, finish and ECO, without the fill
and GDS), and judged by ``signoff run --only slack,clocks,electrical,power``, which passes.
For a comparison on the same flow, the tree of release 1.4 (d15451e) was taken through the
same steps in the build folder, and it gives release 1.4's sign-off figures exactly.

============================================ ================== ==================
Figure                                       release 1.4        this change
============================================ ================== ==================
synthesized cells                            33,787             33,808
scan netlist utilization at the floorplan    46.05%             46.07%
placed cells, utilization                                       40,618, 48.2%
overflow at placement, combiner and total                       0 and 25
setup slack, func, slow                      +0.846 ns          +0.565 ns
setup slack, shift, slow                     +1.080 ns          +0.772 ns
hold slack, fast                             +0.094 ns          +0.089 ns
workload power at typical (sign-off)         58.133 mW          56.131 mW
clock network                                10.144 mW          8.984 mW
registers                                    26.230 mW          25.449 mW
``u_bist`` (``make power-units``)            1.365 mW           0.510 mW
``u_bist`` registers, clock pins             1.209 mW           0.356 mW
clock cells that drive only ``u_bist``       0.409 mW (40)      0.157 mW (58)
============================================ ================== ==================

The block draws 2.00 mW less. Of this, 1.11 mW is in the BIST unit and the clock cells
that serve only it (0.855 mW and 0.252 mW). The other 0.89 mW is in the shared clock tree,
whose builder laid the tree out anew (2,182 cells in release 1.4, 2,136 here). It cannot
be traced to the change and may not hold in another layout. Counting the SRAM accesses as
they occur, as for the 66.5 mW of release 1.4, the block comes to about 64.5 mW, or
65.4 mW with the traced part alone (estimate, on the typical SRAM model).

The new path from ``bist_en`` to the gate's latch sets the block's setup slack in
functional mode at slow. The gate's clock pin leads the registers' mean by 0.82 ns, and
the path (input buffer, a hold delay cell, the stages' OR and the AND) takes 1.74 ns:

.. code-block:: text

   Startpoint: bist_en (input port clocked by clk)
   Endpoint: u_bist.u_test_input_gate.u_cell (rising clock gating-check end-point clocked by clk)
      3.60    5.67 v input external delay
      0.42    6.20 v input9346/X (sg13g2_dlygate4sd1_1)
      0.52    7.02 v _1111_/Y (sg13g2_inv_1)
      0.39    7.41 v u_bist.u_test_input_gate._02_/X (sg13g2_and2_2)
              0.57   slack (MET)

In shift mode the worst path is the A_BIST_EN net from the second ``bist_en`` stage to the
correlator state SRAM under its 5 ns bound (+0.772 ns), a path that the change did not
touch and that the new layout routed differently. The gated branch arrives 0.039 ns after
the free registers' mean at slow and 0.010 ns at fast. The worst hold on a memory-test
input is +0.11 ns at fast (``bist_bm[27]``), and every SRAM test pin keeps at least
+0.25 ns of hold at fast after the clock tree's hold repair.

The rest of the CI list passes on this change: ``make tables-check``, ``make
pin-table-check``, ``make check-floorplan-bad`` (both bad inputs rejected), ``make
equivalence`` (``Verdict: EQUIVALENT`` on the placed netlist) and ``make early``
(constrained, exceptions and sdc).

Gate level
----------

On the routed netlist after the ECO (``GATESIM_NETLIST=build/eco/bdet.v``), ``make
scan-shift`` flushes all eight chains with no mismatch (chains of 1,220 and 1,221 flops and
59 on ``axil_clk``, the 146 gated registers among them, so ``scan_en`` opens the new gate),
and ``make scan-shift-broken`` still catches its broken chain. ``make reset-state``
passes: ``8602 storage cells held in reset at each of 2 resets, no control output unknown
after reset``. Capture with ``scan_en`` low was not simulated.

Read-back and read data registers
---------------------------------

A gate on ``bist_dout`` would have to open whenever the select changes or the selected
read data register loaded at the edge before. In the workload (``test=workload``, with a
counter bound to the BIST unit in a copy of the bench), ``bist_sel`` stays 0 and the
channelizer history's register loads in 44,160 of 59,386 cycles (74.4%), so the gate would
be open as often. At 5.3 uW per clock pin in this layout, it could save about 0.09 mW on
the 64 clock pins, and the enable needs the delayed ``read_pending`` of every wrapper
brought to the BIST unit. It is not made.

The read data registers of the channelizer history (32) and the CFAR rows (64) load in
74.4% and 92.5% (54,948) of the workload's cycles. Gates on them could save about 0.04 and
0.03 mW before their own cost, so they stay on ``clk``.

Not run
-------

The fill, the GDS, the hand-off views and a whole sign-off were not run on this change, so
the figures above are without fill, and sign-off's ``drc``, ``lvs``, ``ir``,
``crossings``, ``equiv``, ``gatesim``, ``rtl`` and the other layout checks are open. Of
the own checks, the span proof, the fill and view checks and the integration trial were
not run.
