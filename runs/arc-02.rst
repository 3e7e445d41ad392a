arc-02: release 1.4's timing models, arc by arc
===============================================

``make arc-compare`` and ``make arc-compare-bad`` ran on the views of signoff-14 (the
build of commit 52d929d, views committed at d15451e), and ``make arc-compare
ARC_CORNERS=typ`` ran once more at typical in a folder of its own. ``make views`` was not
run again: the targets read the hand-off folder as it stood.

=========================== ======== ======== ======== ================================
Arc kind (worst, ps)        slow     typ      fast     Rule
=========================== ======== ======== ======== ================================
clock-to-output, late       +0.29    -0.88    +0.33    equal to the grounded model
clock-to-output, early      +3.58    +2.33    +1.44    equal to the unfilled model
setup_rising                +1.33    +0.70    +0.41    at least the larger model
hold_rising                 +1.05    +0.55    +0.31    at least the larger model
minimum_period              +2.27    +1.27    +0.69    at least the larger model
min_pulse_width             +5.40    +3.25    +2.08    at least the larger model
=========================== ======== ======== ======== ================================

Every corner ends with ``ARC CHECK PASSED``, and the pair's model equals the delivered
``bdet_<corner>.lib`` in every group but the supply pins and the cell's area. Release
1.3's views failed at typical by 0.17 ps of hold (arc-01), and this time typical passes
with 0.55 ps to spare. The port timing of the layout with the SPEF pair lies within 2.9
ps of the derated model at slow and fast for the four outputs and four inputs of the check.

``make arc-compare-bad`` rejected the lowered setup value, the removed hold arc, the
grounded model given as the pair's, the absent and the cut model, and the missing port
report, as it should.
