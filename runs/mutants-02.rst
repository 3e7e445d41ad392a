mutants-02: a row span without its reset
========================================

Sign-off's draw on the gated RTL of release 1.4 leaves one survivor, in the control set
(run release-06, and again here):

.. code-block:: text

   note: survivor 92 (control): rtl/bdet_cluster.v:389: u_cluster.g_entry[0].row_span is never reset

Cause
-----

The row span of a cluster table entry is read in two places only, and both are masked by
the entry's own state:

- the merged span (``rtl/bdet_cluster.v:199``) takes an entry's span only where ``touch``
  is set, and ``touch`` is set only for an entry that was open when it loaded;
- the close test (``rtl/bdet_cluster.v:283``) is ANDed with ``entry_open``.

``entry_open`` is set only at an edge with ``stage[3]`` and ``target`` high for the entry.
That term is also in the enable of the entry's count gate, and with ``stage[3]`` high the
span loads ``span``. The edge that opens an entry therefore overwrites its span, and the
value that the span held since the last reset is never read, whatever the inputs, with
``scan_en`` and ``test_mode`` included. ``rst_n`` clears ``entry_open`` and ``touch``.

Sign-off makes its mutants in a flat netlist that keeps only the ports, the clock gate
cells and the SRAMs. None of these sees the span while its entry is closed, so no bench
that sign-off runs can catch mutant 92. Sign-off's equivalence proof starts from zeros and
gives up after about a minute, so the mutant is listed as a survivor and not as proved.
The clock gate bench runs through it as through the design:

.. code-block:: text

   94 clock gates checked, 94 with their enable high at a reset, 21 targeted resets, 85606 samples, 356747 cycles
   BENCH PASS

``make span-proof`` checks this on a copy of the cluster with free inputs. It adds a
shadow of entry 0's span without its reset, and proves by induction that the shadow equals
the span whenever the entry is open or touched, from the first reset on. The cover trace
reaches a touched entry with a span other than 0 at step 10. ``make span-proof-broken``
loads the shadow with a wrong span, and the proof fails on it:

.. code-block:: text

   SBY [span_proof_prove] summary: successful proof by k-induction.
   SBY [span_proof_prove] DONE (PASS, rc=0)
   SBY [span_proof_cover] DONE (PASS, rc=0)
   SBY [span_proof_prove] summary:   failed assertion bdet_cluster._witness_.check_assert_bdet_cluster_v_514_295 at bdet_cluster.v:514.9-514.46 step 8
   the span proof failed on the broken shadow, as it should

The missing reset is still a fault. Every flop must have an asynchronous reset from its
domain's synchronizer (interface document, section Resets), and a register behind a clock
gate gets no edge while ``rst_n`` is low, because every gate enable is low from the moment
``rst_n`` falls (specification, section Clocking). Its reset is the only thing that
clears it.

The check
---------

The gate-level reset-state bench (``tb/reset_state_tb.sv``, ``make reset-state``) used to
check only that no control output was unknown after reset. It now binds a checker to
every storage cell of the kit (the eight D flop types, the set-reset flop and the
latches), so that it sees every register of the flat netlist, as the clock gate bench does
with the gate cell. One ``clk`` cycle before the resets are released, each cell must have
``RESET_B`` low and ``Q`` at 0 (the set-reset flop may be held at 1 by ``SET_B``
instead). A latch of the kit without a reset pin fails outright. The bench checks at two
resets:

- the first, after six cycles of clock on the unknown start;
- a second one in mid-traffic, after the stream and a BIST session, when the gated banks
  hold values of the stream and every gate has just closed.

The check applies to every register alike. It is not aimed at the row span.

Results
-------

The sign-off configuration, the RTL and both sign-off benches are unchanged, so the draw
and the verdicts equal, mutant by mutant, those of the full sign-off report of release
1.4's build (run signoff-12).
``signoff run signoff/bdet.toml --only lock,design,bench,coverage,mutants -j 4``, in a
folder of its own, on commit b7aee8f, took 8 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 298 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: set aside by rule, without proof, and redrawn: 94. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 92 (control): rtl/bdet_cluster.v:389: u_cluster.g_entry[0].row_span is never reset
   SIGNOFF PARTIAL bdet (not signed off): 5 passed; not run: gatesim, size, ...

with the items ``all``: 30 of 30 caught, and ``control``: 19 of 20 caught, 1 set aside.
The same command on commit 1ee8427, before the change, gave the same verdicts. Coverage
stays at 94.4% of lines and 95.4% of branches.

On the final netlist of release 1.4 (run signoff-12), ``make reset-state`` passes:

.. code-block:: text

   resets released at 31364.136 ns, 8602 storage cells checked in reset
   2 resets, 17204 storage cell checks, 0 cells not held in reset
   PASS: reset state, 8602 storage cells held in reset at each of 2 resets, no control output unknown after reset

``make reset-state-hidden-broken`` ties ``RESET_B`` of all eight flops of
``u_cluster.g_entry[0].row_span`` high, which is mutant 92 in the netlist. The check fails
on it, while no control output is ever unknown:

.. code-block:: text

   72.7 ns: not held in reset: reset_state_tb.dut.u_cluster.g_entry[0].row_span[0]$_DFF_PP0_.u_reset_check (RESET_B 1, SET_B 1, Q x)
   2 resets, 17204 storage cell checks, 16 cells not held in reset
   FAIL: reset state, 0 cycles with unknown outputs, 16 cells not held in reset, 0 other failures
   the storage cell check failed on the unreset row span, as it should

The bench as it was passes the same broken netlist (``PASS: reset state, no control output
unknown after reset``). The span stays unknown through that whole run, and the unknown
never reaches a control output. ``make reset-state-broken``
(one slot phase flop without its reset) still fails, now on its outputs and on two cell
checks.

=========================================== ======================== ============================
Figure                                      before (signoff-12)      after (mutants-02)
=========================================== ======================== ============================
Sign-off mutants, all modules               30 of 30                 30 of 30
Sign-off mutants, control logic             19 of 20, survivor 92    19 of 20, survivor 92
Coverage, lines and branches                94.4%, 95.4%             94.4%, 95.4%
Registers checked in reset, gate level      none (outputs only)      8,602 at each of 2 resets
Mutant 92 in the netlist                    passes every bench       caught by the reset-state
                                                                     bench (16 cell checks)
=========================================== ======================== ============================

What was checked and what was not
---------------------------------

- Mutant 92 is still a survivor of sign-off. No bench that sign-off runs can catch it,
  because its flat netlist names no register. The bars are met without it.
- The span proof covers the cluster alone, with every input free. That the span feeds
  nothing but the two reads above rests on the RTL as read.
- The reset-state bench ran in the team's simulator on the final netlist of release 1.4,
  which was not rebuilt. The scan flush, gate-level simulation and ``make signoff`` were
  not run, since nothing that they read changed.
