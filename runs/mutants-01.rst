mutants-01: a test for each surviving mutant
============================================

Sign-off's mutant draw has left the same two survivors since signoff-04, with 28 of 30 and
20 of 20 caught:

- 11, ``rtl/bdet_clock_gate.v:9``: the clock at pin ``CLK`` of butterfly 2a's clock gate
  is inverted, so the butterfly's registers take each item at the falling edge in the
  middle of the item's cycle instead of at the rising edge that ends it. Only butterfly 2b
  reads them, in the cycle after, and the transform's items are at least four cycles apart,
  so no register samples them in the half cycle that moved. With ``scan_en`` high every
  gate is open and 2b would see the change, but functional behaviour with ``scan_en`` high
  is not specified, and the netlists shift their scan chains then.
- 12, ``rtl/bdet_transform.v:32``: ``u_transform.pulse_1b`` loses its asynchronous reset.
  ``rst_n`` reaches the transform through the synchronizer, which holds the reset for two
  edges after release, and at the first edge ``restart`` (set by the same reset) loads 0
  into the pulse. Until that edge its only loads, butterfly 1b's gate enable,
  ``position_1b`` and ``pulse_1t``, are held in reset. Even in ``test_mode``, where
  ``rst_n`` can end before the edge, butterfly 1b then shifts only the zeros that the
  reset left.

No port changes in either case, so the design's bench cannot see them. The only place where
both show is the clock gate cell: a gated clock that rises at a falling edge of ``clk``,
and a gate enable that is still high after ``rst_n`` has fallen.

The test
--------

The clock gate bench (``tb/clock_gate_tb.sv``, top ``clock_gate_tb``) binds a checker to
the kit's clock gate cell ``sg13g2_slgcp_1``, so it sits on all eight gates of the design
(six butterflies, the CFAR window and the combiner window). The checker fails the run when
a gated clock rises other than in the time step of a rising ``clk`` edge, when a gated
clock rises while ``rst_n`` is low, or when a gate's enable is not low once ``rst_n`` has
fallen between two edges with the clock held. The bench streams samples at one per slot
and asserts ``rst_n`` eight times, once in each cycle of a four-cycle slot in each clock
level, with the clock stopped from before the assertion until after the check. It then
requires that every gate had its enable high at one of these resets at least, so that a
lost reset on any of them would show (all eight had).

It stands in ``signoff/bdet.toml`` as an ``[[extra_bench]]`` and not in the design's bench,
for three reasons:

- The design's bench may not bind into the design or name anything inside ``dut``
  (design check, item ``bench/inside``).
- Mutants are made in a flat netlist with generated net names, where no hierarchical name
  of the RTL exists. A bind to the cell's module finds the same eight cells there.
- Gate-level simulation runs only the design's bench, on netlists that sign-off flattens
  into logic, so a checker bound to the cell would find no gate there.

An extra bench counts for coverage and mutants but not at a release, where 11 and 12 will
again be listed as survivors, and the bars (28 of 30, 20 of 20) are still met by the
design's bench alone.

Results
-------

``signoff run signoff/bdet.toml --only design,bench,coverage,mutants -j 4``, in a folder of
its own, took 7 minutes 54 seconds:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 472 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   11,all,caught,clock_gate_tb.seed=1,rtl/bdet_clock_gate.v:9: u_combiner.u_store.g_macro[0].u_sram.clk inverted at pin CLK of u_transform.u_butterfly_2a.u_gate.u_cell
   12,all,caught,clock_gate_tb.seed=1,rtl/bdet_transform.v:32: u_transform.pulse_1b is never reset

The first lines of the two mutant runs:

.. code-block:: text

   BENCH FAIL: clock_gate_tb.dut.u_transform.u_butterfly_2a.u_gate.u_cell.u_check: gated clock rose at 2185.600 ns, not with clk
   BENCH FAIL: clock_gate_tb.dut.u_transform.u_butterfly_1b.u_gate.u_cell.u_check: gated clock rose at 7.636 ns while rst_n is low
   BENCH FAIL: clock_gate_tb.dut.u_transform.u_butterfly_1b.u_gate.u_cell.u_check: enable is 1 after rst_n fell, before the next clk edge

Sign-off runs mutants from a start of all ones, so mutant 12 already fails at the first
edge of the first reset, where the enable kept its start value. From a start of zeros the
resets in mid-traffic catch it, first at about 81.9 us.

======================================== ======================== ========================
Figure                                   before (signoff-04 draw) after (mutants-01)
======================================== ======================== ========================
Mutants caught, all modules              28 of 30                 30 of 30
Mutants caught, control logic            20 of 20                 20 of 20
Caught by the design's bench alone       28 of 30, 20 of 20       28 of 30, 20 of 20
Survivors                                11, 12                   none
Coverage, lines and branches             94.2%, 95.6%             94.2%, 95.6%
Bench runs on the RTL                    11 in 5.0 s              11 in 6.8 s, 1 in 0.04 s
Mutant check                             497 s                    472 s
======================================== ======================== ========================

The draw is the same: 9 and 97 are proved equivalent and 29 is set aside, as before. The
figures before are those of the last full sign-off run in ``build/signoff/bdet``. The
design's 11 runs are unchanged, and their time differs with the load on the machine.

What was checked and what was not
---------------------------------

- By hand, the bench passes on the synthesized and the final netlist (``build/synth/bdet.v``
  and ``build/eco/bdet.v``, from zeros, ones and a random start), with cell functions read
  from the kit's typical Liberty and the clock gate from ``tb/models/sg13g2_slgcp_1.v``. It
  also passes in the team's simulator on the RTL, and fails on both mutants when built
  around sign-off's mutated netlist.
- Gate-level simulation was not run, because the design's bench is unchanged and it is the
  only one that gatesim runs.
- ``make sim`` and ``make bench`` run only the design's bench, so they do not run the new
  one.
