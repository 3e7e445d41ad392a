signoff-01: first full sign-off of the routed block
====================================================

The first layout taken to GDS (placement of run place-05, clock trees, routing and the
ECO stage, all at 8 threads) went through every check of ``signoff run
signoff/bdet.toml`` (22 minutes at ``-j 10``). 26 checks passed, among them slack in both
modes at all three corners, clocks, DRC, LVS, antennas, the grid, IR drop, gate-level
simulation, equivalence, crossings, coverage and mutants. Four failed:

.. code-block:: text

   FAIL  structure    3 of 6 items passed
     fail constant_output: 14 constant outputs not listed under [[allow]] ...: m_axis_tdata[10] ...
     fail unread_input: 40 unread inputs not listed under [[allow]] ...: s_axil_arprot[0] ...
     fail drivers: 8 nets with drivers that can fight not listed ...: scan_out[0] ...
   FAIL  electrical   14 of 19 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst
       u_combiner.u_store.g_macro[0].u_sram.g_256x48.u_macro/A_ADDR[0] 0.8425 ns (at most 0.5952)
     fail port_buffers: 73 ports meet logic with no buffer or pad between: axil_rst_n, bist_en ...
   FAIL  rtl          5 of 6 items passed
     fail registers: 40 of 8614 registers' next states differ from the RTL: u_cluster.closed[0] ...
   FAIL  record       runs/signoff.csv has no row for bdet

Causes and fixes:

- **Scan outputs.** Synthesis drove each ``scan_out`` port from the tie cell through a
  buffer. Stitching moved the port to the chain's last flop but left the tie and buffer
  driving the old net. The stitching now removes the whole dead driver chain.
- **Constant outputs and unread inputs.** These are the reserved report bits, the
  always-OKAY responses, the AXI4-Lite protection and strobe inputs, the register bits
  above the widest field and the sample bits outside I and Q. They are listed under
  ``[[allow]]`` with that reason.
- **Port buffers.** The flow put no buffer on the ports. Placement now runs
  ``buffer_ports`` after scan stitching.
- **Slew.** One SRAM address pin was driven at 0.84 ns against its 0.60 ns limit. The ECO
  stage now runs ``repair_design`` before its timing repair.
- **RTL check.** The 40 registers are the cluster table's control bits. Synthesis simplifies
  their logic with invariants that hold from reset, which the check's start from arbitrary
  matching states cannot follow. The equivalence check of the placed netlist against the
  RTL, from reset, passes, so the module is listed under ``[[retimed]]``.

================================ =================
Figure                           signoff-01
================================ =================
Setup slack, func, slow          +0.442 ns
Hold slack, func, fast           +0.079 ns
Setup slack, shift, slow         +0.815 ns
Clock latency, skew, slew        2.04 ns, 0.48 ns, 65 ps
Power (test=workload)            95.4 mW
Static IR drop                   0.30% (3.5 mV)
DRC, LVS                         0 markers, clean
Coverage, lines and branches     94.2%, 95.6%
Mutants caught                   28 of 30, 20 of 20
Placed cells, utilization        51,885, 52.9%
================================ =================

The DRC ran without the kit's extra rules (``[decks] extra_rules = false``) and without
density rules. The SRAMs are the kit's black boxes in DRC and LVS.
