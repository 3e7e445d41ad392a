trial-02: integration trial on the views of release 1.2
=======================================================

We ran ``make trial`` again on the committed views of the new layout (commit e9c0ca6, run
handoff-04): ``views/bdet.lef`` and the three functional timing models. The set-up is that
of trial-01. The die is 2,238.24 x 1,542.24 um, the block sits in R0 at (60.00, 60.48) on
tracks every 0.48 um in x and 0.42 um in y, and the chip's grid is TopMetal2 straps 10 um
wide, one of each net in every 100 um, landed by the notes' recipe.

Results
-------

.. code-block:: text

   TRIAL die 2238.24 x 1542.24 um, block at (60.00, 60.48) R0, 2118.24 x 1421.28 um
   TRIAL pins off the chip's tracks: 0
   TRIAL clock pin axil_clk: USE CLOCK in the abstract, clock in the timing model
   TRIAL clock pin clk: USE CLOCK in the abstract, clock in the timing model
   TRIAL grid VDD: 28 of 28 block straps connected, 392 TopVia2 arrays of 1960 cuts
   TRIAL grid VSS: 28 of 28 block straps connected, 392 TopVia2 arrays of 1960 cuts
   TRIAL router violations: 0
   TRIAL antenna violations: 0
   TRIAL pins reached: 440 of 440
   TRIAL run time 0.7 s (grid 0.0 s, routing 0.5 s)
   TRIAL PASSED

==================================== ============================ ============================
Figure                               trial-01 (views of f9fbfab)  trial-02 (views of e9c0ca6)
==================================== ============================ ============================
Block pins off the chip's tracks     0 of 440                     0 of 440
Clock pins ``clk``, ``axil_clk``     ``USE CLOCK``                ``USE CLOCK``
TopMetal1 straps connected           56 of 56                     56 of 56
TopVia2 cuts, ``VDD`` / ``VSS``      1,960 / 1,960                1,960 / 1,960
Router violations                    0                            0
Antenna violations                   0                            0
Pins reached                         440 of 440                   440 of 440
Wire length                          26,626 um                    26,626 um
Result                               passes                       passes
==================================== ============================ ============================

Each strap again takes 70 cuts in 14 arrays. The routing is the same as in trial-01. The
44 vias belong to 11 write data and strobe nets of AXI4-Lite on the east edge, which climb
to Metal5 and back, and the 26,626 um of wire compare with a half-perimeter sum of
26,785 um. The pins did not move, so this was
expected. The new abstract changes only the pins' antenna areas, and the router found no
antenna violation with them.

The timer again warns that 14 pins have no timing group (``m_axis_tdata[31]`` first), and
the antenna check that 40 input pins have no gate area (``s_axil_arprot[0]`` first). Both
are ports that carry nothing (integration notes, section Port budgets).

Not checked
-----------

As in trial-01, the top has no standard cells and was not timed, and no GDS of it was
merged or checked. The checks of the checks (block moved, stock tracks, a strap left open)
were not repeated, because the pins and straps did not change.
