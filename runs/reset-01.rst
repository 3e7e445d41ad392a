reset-01: the reset assertion timed on release 1.5's layout
===========================================================

The interface states that the assertion of either reset reaches every flop within 5 ns.
Until now only the release edge was timed beyond the synchronizers, and the assertion was
an estimate of about 4.9 ns at slow (``make reset-reach`` on the layout of signoff-17): the
port to the synchronizer, about 0.35 ns for the clear arc of its output flop, and the
release edge's 4.22 ns from that flop to the farthest ``clk`` flop.

Change
------

``make reset-reach`` now copies the layout, the parasitics of each corner and the Liberty
files that a sign-off run read (``SIGNOFF_DIR``, as ``make unit-paths`` does, with the
typical corner added) and times func mode in one OpenROAD session per corner. Each session
first holds its worst setup and hold slack to sign-off's figure of that corner within
1 ps. It then turns on the flops' clear arcs (``sta_preset_clear_arcs_enabled``) and
finds, for each of ``rst_n`` and ``axil_rst_n``, the worst falling arrival at every
``RESET_B`` pin that the falling port reaches, through the synchronizers' clear and the
test-mode multiplexers to the reset tree. A session fails when a reset pin is reached by
neither port, when a port reaches none, or when the worst arrival lies over the bound
(``RESET_BOUND``, 5.0 ns). The target fails when a corner gives no result line or a line
that it can't read. The worst path of each port and corner is written beside the report
(``build/reset_reach/CORNER_PORT.path``).

``make reset-reach-bad`` runs the slow corner with a bound of 4.0 ns and with a port that
reaches no reset pin (``s_axis_tvalid``), and gives the judge a slow result without its
arrival. Each case fails for its own reason:

.. code-block:: text

   FAIL slow_1p08V_125C: the assertion of rst_n reaches u_cluster.g_entry[7].metric[8]$_DFF_PP0_/RESET_B at 4.482 ns, 0.482 ns over the bound of 4.000 ns
   FAIL slow_1p08V_125C: no assertion path from s_axis_tvalid to a reset pin
   FAIL unparsed result: REACH slow_1p08V_125C rst_n n/a +0.518 u_cluster.g_entry[7].metric[8]$_DFF_PP0_/RESET_B
   the reset reach rejected the smaller bound, the port without a path and the lost arrival, as it should

Run
---

``make reset-reach`` ran at commit a933a56 on the build of release 1.5 (commit 3fea9ce),
whose sign-off folder holds the run of its final DEF, ``build/eco/bdet.def``, the layout of
signoff-17 and signoff-18. The three sessions took 2 minutes 24 seconds one after the other
(``THREADS=1``) and 58 seconds side by side (``THREADS=3``), with the same reports. At
slow:

.. code-block:: text

   sanity setup worst slack +0.9063 ns, sign-off +0.9063 ns
   sanity hold worst slack +0.2826 ns, sign-off +0.2826 ns
   reset pins 9444
   rst_n      pins reached  9383, worst arrival 4.482 ns at u_cluster.g_entry[7].metric[8]$_DFF_PP0_/RESET_B, margin +0.518 ns against 5.000 ns
   rst_n        u_reset_sync.stages[1]$_DFF_PN0_/RESET_B at 0.344 ns, u_reset_sync.stages[1]$_DFF_PN0_/Q at 0.553 ns, tree 3.929 ns
   axil_rst_n pins reached    61, worst arrival 2.309 ns at u_registers.s_axil_rdata[12]$_DFFE_PP0P_/RESET_B, margin +2.691 ns against 5.000 ns
   worst assertion arrival 4.482 ns at u_cluster.g_entry[7].metric[8]$_DFF_PP0_/RESET_B (rst_n, slow_1p08V_125C), margin +0.518 ns against 5.000 ns
   RESET REACH PASSED

The two ports reach 9,383 and 61 of the 9,444 reset pins, and every pin is reached by one
of them. The worst path at slow runs through two buffers to the synchronizer (0.344 ns),
its clear arc (0.209 ns), the test-mode multiplexer (0.270 ns) and 19 buffers of the tree
(3.659 ns), seven of which are slew repair buffers between the tree's root and its first
north branch.

========== ============= ==================================== ================== ===========
Corner     ``rst_n``     worst pin of ``rst_n``               ``axil_rst_n``     margin
========== ============= ==================================== ================== ===========
slow       4.482 ns      ``u_cluster.g_entry[7].metric[8]``   2.309 ns           +0.518 ns
typical    2.767 ns      the same                             1.417 ns           +2.233 ns
fast       1.811 ns      the same                             0.925 ns           +3.189 ns
========== ============= ==================================== ================== ===========

Before and after, at slow:

========================================= ======================= =====================
Figure                                    before (estimate)       reset-01 (timed)
========================================= ======================= =====================
port to the synchronizer's reset pin      0.358 ns                0.344 ns
clear arc of the synchronizer's output    about 0.35 ns           0.209 ns
output to the farthest flop               4.224 ns (release edge) 3.929 ns (assertion)
assertion at the farthest flop            about 4.9 ns            4.482 ns
========================================= ======================= =====================

The estimate read the flow's own extraction and added the release edge's tree delay. The
assertion is a falling edge through the same buffers and is timed here on sign-off's
extraction. The interface's bound holds at every corner, with 0.518 ns to spare at slow.

Not checked
-----------

- Shift mode was not timed. There ``test_mode`` bypasses the synchronizers, and the
  constraints bound the assertion at 10 ns.
- The arrivals count from the port with the constraints' driving cell (``sg13g2_buf_4``)
  and no delay outside the block. The chip's own reset net adds to them.
- The release edge was not timed again here. Sign-off times it in its recovery and removal
  checks.
