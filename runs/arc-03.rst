arc-03: release 1.5's timing models, arc by arc
===============================================

``make arc-compare`` (slow and fast) and ``make arc-compare ARC_CORNERS=typ`` ran on the
views of signoff-17 (commit 672d23b), each corner's models written in a run of its own.
Typical passes, and every arc kind keeps its rule at fast too, but the slow corner fails
on one output:

.. code-block:: text

   Arcs at slow (ps; ...)
     Arc kind                  Arcs  Points Interp.  Rule                      Worst  Pair-unfilled  Pair-grounded
     clock-to-output, late      165   11442   11442  equal to grounded         +1.26        +184.49          +1.26
     clock-to-output, early     165   11432   11432  equal to unfilled         +3.39          -9.20        -184.66
   FAIL slow: clock-to-output, early breaks its rule at 56 points
   FAIL slow: clock-to-output, late breaks its rule at 56 points
   FAIL slow: bist_dout[45] from clk rising_edge early cell_fall point 0 is 3.11074 ns, the unfilled model 3.11191 ns
   ARC CHECK FAILED: 112 faults

All 112 faults are the early and late clock-to-output arcs of ``bist_dout[45]``, whose
pair model lies 1.17 ps under the unfilled model and 1.26 ps over the grounded one,
against the rule's 1 ps for delays. Every other output keeps the rule, and setup, hold,
tree paths, period and pulse widths lie at least 0.07 ps above the larger single model at
slow. The cause was not found in this run: the output is one bit of the partial-magnitude
read-back, above the channelizer's 24 bits, and its path is the same kind as its
neighbours'. The delivered models' error on this arc is 1.3 ps at most, well inside the
ports' margins (bist_dout keeps +1.326 ns of setup at slow in the boundary check), but
the check stays failed and listed.

At fast the late arcs equal the grounded model within 0.32 ps and the early ones the
unfilled within 1.54 ps (transitions), at typical within 0.91 and 2.57 ps. The port timing
of the layout with the SPEF pair was reported at every corner (``PORT TIMING REPORTED``).
``make arc-compare-bad`` was not run again; it ran on release 1.4's views (run arc-02).
