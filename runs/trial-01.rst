trial-01: integration trial of the abstract in a test top
=========================================================

No chip team had integrated the abstract yet, so we built a test top as one would, from
the views of commit 4239fef alone: ``views/bdet.lef``, the three timing models, and the
kit's technology and cell LEFs named in ``flow/settings.tcl``. ``flow/trial.tcl`` writes
the top netlist (module ``bdet_trial``, one instance ``u_bdet``, each block pin on a top
port of the same name), places the block, builds the chip's grid, routes every pin to the
die edge and checks the result. ``make trial`` runs it with the router (0.4 s) and then
draws ``build/trial/bdet_trial.png`` from the DEF (0.8 s).

On those views routing, the grid and every pin pass, and the trial fails on one finding
of the abstract: the clock pins are declared ``USE SIGNAL``. The view writer now marks
them ``USE CLOCK`` (commit f9fbfab, run handoff-03), and ``make trial`` on the views of
handoff-03 passes.

Set-up
------

- The die is the block with 60.00 um (125 sites) on the west and east and 60.48 um
  (16 rows) on the south and north, 2,238.24 x 1,542.24 um. The core lies 10.08 and
  11.34 um inside the die edge, as in the block.
- Tracks on Metal1 to Metal5 run every 0.48 um in x and 0.42 um in y from the die origin.
  The block is placed in R0 at (60.00, 60.48), which is on that grid and on the row grid,
  as the integration notes (section Outline and placement) ask.
- Each interface leaves the die on the edge that faces it: 34 sample pins on the west
  (Metal3), 170 report and register pins on the east (Metal3), and 236 clock, reset, scan
  and memory-test pins on the south (Metal2).
- The chip's grid is horizontal TopMetal2 straps 10 um wide, one of each net in every
  100 um. It lands on the block's TopMetal1 straps by the notes' recipe (section Supply):
  a macro grid on ``u_bdet`` with only a TopMetal1 to TopMetal2 connect.
- Signals route on Metal1 to Metal5, as in the block.

Results
-------

.. code-block:: text

   TRIAL die 2238.24 x 1542.24 um, block at (60.00, 60.48) R0, 2118.24 x 1421.28 um
   TRIAL pins off the chip's tracks: 0
   FAIL clock pin axil_clk is USE SIGNAL in the abstract, the timing model makes it a clock
   FAIL clock pin clk is USE SIGNAL in the abstract, the timing model makes it a clock
   TRIAL grid VDD: 28 of 28 block straps connected, 392 TopVia2 arrays of 1960 cuts
   TRIAL grid VSS: 28 of 28 block straps connected, 392 TopVia2 arrays of 1960 cuts
   TRIAL router violations: 0
   TRIAL antenna violations: 0
   TRIAL pins reached: 440 of 440
   TRIAL FAILED: 2 faults

``make trial`` on the views of handoff-03 (commit f9fbfab), in 1.2 s with the picture:

.. code-block:: text

   TRIAL clock pin axil_clk: USE CLOCK in the abstract, clock in the timing model
   TRIAL clock pin clk: USE CLOCK in the abstract, clock in the timing model
   TRIAL grid VDD: 28 of 28 block straps connected, 392 TopVia2 arrays of 1960 cuts
   TRIAL grid VSS: 28 of 28 block straps connected, 392 TopVia2 arrays of 1960 cuts
   TRIAL router violations: 0
   TRIAL antenna violations: 0
   TRIAL pins reached: 440 of 440
   TRIAL PASSED

.. image:: ../doc/images/trial.png
   :width: 640
   :alt: test top: the block under the chip's TopMetal2 straps, pins routed to the die edges

The picture (``build/trial/bdet_trial.png``, reduced to 800 pixels and 64 colours for the
repository) shows the block under the chip's TopMetal2 straps and the short wires from
its pins to the die edges.

A pin counts as reached when the wires of its net join the top pin to the block pin. A
strap counts as connected when a TopVia2 array of its net
lies on it. Each crossing takes one column of five 0.9 um cuts, as the notes expect for a
2.2 um strap.

The router laid 429 nets as one straight wire on the pin's layer. The other 11, write
data and strobe bits of AXI4-Lite on the east edge, climb to Metal5 and back, with four
vias each. Wire length is 26,626 um against a half-perimeter sum of 26,785 um.

==================================== ============================ ============================
Figure                               views of 4239fef             clock pins ``USE CLOCK``
==================================== ============================ ============================
Die                                  2,238.24 x 1,542.24 um       the same
Block placement                      R0 at (60.00, 60.48)         the same
Block pins off the chip's tracks     0 of 440                     0 of 440
Clock pins ``clk``, ``axil_clk``     ``USE SIGNAL``               ``USE CLOCK``
TopMetal1 straps connected           56 of 56                     56 of 56
TopVia2 cuts, ``VDD`` / ``VSS``      1,960 / 1,960                1,960 / 1,960
Router violations                    0                            0
Antenna violations                   0                            0
Pins reached                         440 of 440                   440 of 440
Run time of the trial                0.4 s                        0.6 s
Result                               fails (clock pins)           passes
==================================== ============================ ============================

The right column is the same trial on an abstract written from the route-04 database with
both clock ports set to ``CLOCK`` before the abstract writer ran. That
abstract differs from the committed one in those two lines alone.

Findings
--------

**Clock pins are USE SIGNAL.** The abstract writer takes each pin's use from the layout's
port, and the layout keeps ``clk`` and ``axil_clk`` as signal ports (the DEF of route-04
says ``USE SIGNAL`` under PINS and ``USE CLOCK`` only on the nets). A chip's tree and
router take the clock from the pin's use. ``flow/views.tcl`` now marks both pins
``USE CLOCK`` in the written abstract, and ``make check-abstract`` holds every clock pin of
the timing models to ``USE CLOCK`` (its bad abstract declares ``clk`` a signal). Note that the router, once the timing models are read, marks their
clock pins as clocks whatever the abstract says, and so hides the fault. OpenROAD keeps
the abstract's use. The trial therefore reads the use before the models.

**The chip's track pitches are not stated.** The notes put the block's origin on a
multiple of 0.48 um in x and 0.42 um in y from the chip's track origin, which holds only
if the chip's Metal2 tracks run every 0.48 um and its Metal3 tracks every 0.42 um. These
are the pitches of the kit's technology LEF. The flow platform's stock track script uses
0.42 um on Metal2 and 0.48 um on Metal3. With those tracks 411 of the 440 pins lie off
track. The router still reached all 440 with no violation, but other routers may not. The
integration notes (section Outline and placement) now state both pitches and that the
stock tracks must be replaced.

**check_power_grid does not see a strap left open.** With the TopVia2 arrays of one
``VDD`` strap removed, our count found 27 of 28 straps, and check_power_grid still
reported every shape of ``VDD`` connected, because it takes the block's supply pin as
joined as soon as one strap is. The notes require all 56 straps, and they now tell the
chip team to count the cuts on each strap (70 on each here) rather than rely on that
check (section Supply).

The other points that a chip tool reads in the abstract are in order:

- The obstructions on Metal2 and Metal3 cover the pins. The router reached every pin from
  outside the edge on the pin's own layer, with its first via 0.48 um beyond the edge.
- The TopMetal1 obstruction also covers the supply straps. The grid generator placed its
  cuts on them all the same.
- The supply pins are ``VDD`` (power) and ``VSS`` (ground), the names of the kit's cells,
  so a global connection by those names reaches them.
- The block is 4,413 sites wide and 376 rows tall, and every pin centre lies on the
  0.48 by 0.42 um grid. The abstract gives no symmetry, so a placer allows R0 only, as
  the notes require.
- The timer reads the three timing models and warns that 14 pins have no timing group
  (``m_axis_tdata[31]`` first). These are ports that carry nothing, which the notes list
  (section Port budgets).

Checks of the checks
--------------------

Each check was run on a copy of the script with one fault put in, and each failed.

======================================================== ======================================================
Fault put in                                             Outcome
======================================================== ======================================================
block moved 0.24 um in x                                 236 pins off track, trial fails
stock platform tracks                                    411 pins off track, trial fails (440 pins reached)
TopVia2 arrays of one ``VDD`` strap removed              27 of 28 ``VDD`` straps, trial fails
no macro grid                                            the grid generator stops with an error
wiring of ``s_axis_tdata[3]`` removed                    439 of 440 reached, trial fails
block moved 5 um after routing                           0 of 440 reached, trial fails
======================================================== ======================================================

Not checked
-----------

The trial has no standard cells, so the recommended 10 um halo and the chip's rows beside
the block were not tried. The top was not timed with the models, and no GDS of the top
was merged or run through DRC or LVS. The chip grid's own drop was not analysed. Only
one router was tried.
