arc-04: the arc miss at slow on bist_dout[45] and its cause
===========================================================

``make arc-models``, ``make arc-compare`` and ``make arc-compare-bad`` ran at slow and fast
on the views of signoff-17 (commit 672d23b) in the build folder of arc-03, after commits
e13f7f3 and 44940c5, and ``make arc-compare ARC_CORNERS=typ ARC_DIR=build/arc_typ`` ran
at typical. ``make views`` was not run. The models written again are byte for byte those
of arc-03, and the pair's model still equals the delivered ``bdet_<corner>.lib``.

What arc-03 saw
---------------

The 112 faults of arc-03 are 28 points each of the early and the late ``cell_fall`` table
of two outputs, not one: ``bist_dout[45]`` lies 1.17 ps outside its single models and
``bist_dout[51]`` 1.26 ps, which is the figure that arc-03 gave to ``bist_dout[45]``. In
both, the early arc lies before the unfilled model and the late arc after the grounded
one by the same amount. Rise arcs and transitions keep the rule, and so do the neighbours.

Every ``bist_dout`` bit is driven the same way: a ``sg13g2_sdfrbpq_1`` of ``u_bist``, a
``sg13g2_buf_2`` repair buffer across the block to the south edge (about 220 fF), and a
``sg13g2_buf_1`` port buffer. The difference lies in the register output's fall slew at
slow, which the fill lowers at these two bits and raises at the others (``cell_fall``
tables, all points):

============== ==================== ==================== ================ ===============
Output         Register's fall slew Register's fall slew Pair early minus Pair late minus
               unfilled (ps)        grounded (ps)        unfilled (ps)    grounded (ps)
============== ==================== ==================== ================ ===============
bist_dout[44]  230.16               236.17               -0.03 to 0.00    0.00
bist_dout[45]  141.79               139.24               -1.17 to -1.13   +1.16 to +1.17
bist_dout[46]  145.57               147.88               +0.05 to +0.10   0.00
bist_dout[51]  141.85               139.10               -1.26 to -1.22   +1.25 to +1.26
============== ==================== ==================== ================ ===============

Cause
-----

A timer session on the hand-off netlist, the model's constraints and each parasitics
choice shows it (``report_checks -fall_to bist_dout[45]``, derated):

.. code-block:: text

   Extraction, side   Cap     Slew     Delay     Time
   unfilled, min   0.02234  0.14179  0.41834  2.14406 v u_bist.bist_dout[45]$_DFF_PP0_/Q
   pair, min       0.02234  0.13924  0.41834  2.14406 v u_bist.bist_dout[45]$_DFF_PP0_/Q
   unfilled, min   0.22126  0.57934  0.49598  2.64169 v rebuffer188/X
   pair, min       0.22126  0.57933  0.49487  2.64059 v rebuffer188/X
   grounded, max   0.02342  0.13924  0.46795  2.40373 v u_bist.bist_dout[45]$_DFF_PP0_/Q
   pair, max       0.02342  0.14179  0.46795  2.40373 v u_bist.bist_dout[45]$_DFF_PP0_/Q
   grounded, max   0.23441  0.61328  0.56771  2.97333 v rebuffer188/X
   pair, max       0.23441  0.61328  0.56893  2.97455 v rebuffer188/X

With the SPEF pair each side keeps its own loads and delays, but the register output's
early slew is the grounded one (139.24 ps) and its late slew the unfilled one (141.79 ps).
The repair buffer turns the 2.55 ps of slew into 1.11 ps of derated delay, and into
1.17 ps in the model, whose delay arcs are not derated. The timer bounds the slews of many
pins this way. Of the 92,128 driver pin edges at slow, 587 have a lower early slew with
grounded fill than without, and the pair's early side takes the grounded slew at 431 of
them and keeps the unfilled one at 64. Register and SRAM outputs and clock buffers and
gates are 339 of the 431. The open timer (OpenSTA 3.1.0) keeps each side's own slew at the
same pin (141.91 ps early, 139.24 ps late), so the bound belongs to the flow's timer, which
writes the views.

The fill lowers the slew because the register drives a short net. ``net188`` has four
resistors of 166 ohm in all in both extractions, and 17.27 fF unfilled against 18.35 fF
grounded. The library's slew rises with the load (135.95 to 140.90 ps), but the driver
waveform's slew that the timer carries on falls (141.80 to 139.19 ps) as the pi model
changes.
``bist_dout[51]`` is alike (``net195``, five resistors of 172 ohm, 17.31 and 18.33 fF).
``bist_dout[44]`` drives 37.15 fF, and its slew rises with the fill.

So the pair's model is not wrong. On these two outputs it is 1.2 ps more pessimistic than
either extraction, on the safe side, and it still bounds both as the specification asks
(section Fill in timing). The layout is not at fault either. What failed is the check's
rule that the early arcs equal the unfilled model and the late arcs the grounded one,
which holds only where each side of the pair reads one extraction alone.

Fix
---

The rule of the check, not the tolerance. Each arc session now writes the slews of every
driver pin (``slews_<corner>_<parasitics>.txt``), and the pair's session the driver pins
of every output's early and late path (``paths_<corner>.txt``). A clock-to-output delay
may lie beyond its single model on the safe side by the tolerance of 1 ps plus at most the
largest slew difference between the pair and that model on its own path, since a slew
moves the delays after it by less than itself (0.46 times at the repair buffer here). On
the other side, or further out, it fails as before, and a missing or unparsed slew or
path file fails. The allowance is 2.55 ps at ``bist_dout[45]``, 2.75 ps at
``bist_dout[51]``, 0.92 ps at ``bist_dout[36]`` and 0.70 ps at ``s_axil_rdata[16]``, and
0 at the median of the 660 delay tables:

.. code-block:: text

   Arc kind                  Arcs  Points Interp.  Rule                      Worst  Pair-unfilled  Pair-grounded  Load shift fF  Bounded
   clock-to-output, late      165   11442   11442  equal to grounded         +1.26        +184.49          +1.26          0.000       56
   clock-to-output, early     165   11432   11432  equal to unfilled         +3.39          -9.20        -184.66          1.474       56
   BOUNDED slow: bist_dout[45] from clk rising_edge early cell_fall lies up to 1.17 ps beyond the unfilled model, and the pair's slew at u_bist.bist_dout[45]$_DFF_PP0_/Q lies 2.55 ps from it
   BOUNDED slow: bist_dout[51] from clk rising_edge late cell_fall lies up to 1.26 ps beyond the grounded model, and the pair's slew at u_bist.bist_dout[51]$_DFF_PP0_/Q lies 2.75 ps from it
   ARC CHECK PASSED

============================= ================================ ================================
Corner                        arc-03                           arc-04
============================= ================================ ================================
slow                          FAILED, 112 faults               PASSED, 112 points bounded
fast                          every rule kept                  PASSED, none bounded
typical                       PASSED                           PASSED, none bounded
``make arc-compare-bad``      not run                          every bad input rejected
============================= ================================ ================================

At fast the fill lowers the register's fall slew at ``bist_dout[10]`` too (59.89 to 59.06
ps), and its arcs lie 0.32 ps outside, within the tolerance. The port timing was reported
at every corner (``PORT TIMING REPORTED``).

``make arc-compare-bad`` rejected every bad input of arc-02 and a new one, ``widened.lib``,
whose first early ``cell_fall`` value of ``bist_dout[45]`` lies 5 ps earlier and whose
first late ``cell_rise`` value of ``m_axis_tvalid`` lies 2 ps later:

.. code-block:: text

   FAIL slow: bist_dout[45] from clk rising_edge early cell_fall point 0 is 3.10574 ns, the unfilled model 3.11191 ns, and the slews on its path explain 2.55 ps
   FAIL slow: m_axis_tvalid from clk rising_edge late cell_rise point 0 is 2.60653 ns, the grounded model 2.60453 ns, and the slews on its path explain 0.00 ps

A copy of the models without the grounded session's slews and the paths failed on each
missing file and on all 660 clock-to-output delay tables (774 faults). ``make arc-models``
took 22 s, ``make arc-compare`` 30 s and ``make arc-compare-bad`` 35 s at 4 threads.

Not checked
-----------

* That a slew moves the delays after it by less than itself was seen at the repair buffers
  of these outputs, not shown for every cell of the kit.
* The allowance covers clock-to-output delays only. Clock tree paths and transitions keep
  the equal rule, and they kept it here.
* The timer's bound was read from its reports, not from its documentation, and we did not
  find a setting that turns it off (``read_spef -min`` with ``-max`` and a scene with both
  files give the same slews).
* A top that times the block flat on the SPEF pair in the open timer sees these two
  outputs up to 1.26 ps less pessimistic than the model. That was not tried at a top.
* The shift-mode models were not compared, as in earlier runs.
