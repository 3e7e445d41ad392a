gating-01: first layout of the gated RTL
========================================

This run took the gated RTL of release 1.4 through synthesis, placement, clock trees,
routing and the finish stage, in a build folder of its own, to see what the gates do to
the netlist, the trees and the routing before any flow setting changes. Its RTL is the
state of the three unit branches on 2026-12-24 (CFAR, combiner and store from the working
copy before their last commit), which differs from commit f82af23 only in the CFAR rows
read gate, on here and off there. No sign-off check ran on it except the gate-level
simulation of its synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (signoff-11)
     - gating-01
   * - synthesized cells
     - 40,416
     - 33,650
   * - synthesized area (um2)
     - 1,283,878 (commit 6fc03ad, same function)
     - 1,225,764
   * - clock gate cells
     - 8
     - 95
   * - registers behind a gate (tree stage)
     - 3,183
     - 6,834 of 8,602
   * - scan netlist utilization at the floorplan
     - 48.01%
     - 46.03%
   * - placed cells
     - 47,051
     - 40,950
   * - setup WNS at placement, slow
     - +0.305 ns
     - +0.100 ns
   * - global-route overflow at placement, combiner region
     - 0
     - 155
   * - global-route overflow at placement, total
     - 45
     - 2,478
   * - clock buffers of ``clk`` after the tree stage
     - 1,509 (6.91 sinks a leaf)
     - 1,996 (5.48 sinks a leaf)
   * - ``clk`` mean arrival, slow and fast
     - 2.051 and 0.874 ns
     - 2.118 and 0.931 ns
   * - worst gated branch against the free registers
     - (not reported)
     - -0.051 ns (``u_cfar.u_assembly_0_gate``, slow)
   * - setup and hold WNS after the tree stage
     - (not in this table's runs)
     - +0.990 ns slow, +0.101 ns fast
   * - setup WNS after routing, slow
     - +0.82 ns (sign-off)
     - -2.054 ns, TNS -84.9 ns
   * - hold WNS after routing, fast
     - +0.106 ns (sign-off)
     - +0.063 ns

What went well: the gates cut 6,766 cells from synthesis and 6,101 from placement, the
tree stage put every gate at the centre of its bank and kept every gated branch within
0.051 ns of the free registers' mean at slow and fast, and the tree stage closed setup and
hold. Sign-off's gate-level simulation passed 11 of 12 items on the synthesized netlist,
the twelfth being the final netlist that this run had not made yet.

What failed, and is open:

- The combiner region overflows at placement (155, against 0 required), and the whole
  core shows 2,478 overflows. The congested edges lie around x = 1,231 to 1,253 um, y =
  417 to 547 um, at the east end of the quad's lower row. The combiner's placement padding
  is derived from its cell area, which the gates shrank (region density 0.368, three sites
  each side), and that is the first suspect. Not yet diagnosed.
- Setup at slow after routing is -2.054 ns (TNS -84.9 ns) where the tree stage had
  +0.990 ns. The paths were not read before the session ended. With the overflow above,
  detours are the first suspect.
- The ECO stage made setup at slow worse (-3.793 ns, TNS -405 ns) and the run stopped
  there, without fill.

Power. Sign-off's power check alone (``signoff run --only power``) on the ECO stage's DEF
of this run gives the workload power at typical below. The layout misses setup, so this is
an estimate of what the gates save, not a sign-off figure.

.. list-table:: Workload power at typical (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - release 1.3 (signoff-10)
     - gating-01, ECO stage
   * - total
     - 76.84
     - 57.79
   * - registers (sequential)
     - 40.80
     - 26.43
   * - clock network
     - 12.59
     - 9.87
   * - combinational
     - 8.93
     - 6.96
   * - SRAMs
     - 14.53
     - 14.54
   * - leakage
     - 0.013
     - 0.013
