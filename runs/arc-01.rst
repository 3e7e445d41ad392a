arc-01: timing models of the SPEF pair, arc by arc
==================================================

The delivered timing model of each corner is written from the unfilled extraction read
plainly and the grounded-fill extraction read ``-max`` (run handoff-05). handoff-05
compared such a model by hand with the models written from each extraction alone, on
release 1.2's fill, and handoff-06 did not repeat that comparison or time the models
against the layout. ``make arc-compare`` now does both from the hand-off folder, so that
every release can repeat it.

All figures below are from release 1.3's views, the build of d5d20b7 (the clean clone of
run signoff-11), copied unchanged into this branch's build folder. ``make views`` was not
run.

Check
-----

* ``flow/arc_model.tcl`` reads the hand-off netlist ``bdet.v``, the functional
  constraints without ``set_driving_cell`` and one of three parasitics choices
  (``unfilled``, ``grounded``, ``pair``), and writes the model as ``flow/views.tcl`` does,
  in a session for each corner and choice.
* ``flow/arc_compare.py`` pairs every table of the three models by pin, related pin,
  timing type, sense, early or late group and table kind. It takes the other models'
  values at the pair model's table points by linear interpolation, because the index
  vectors differ slightly between the models. The early clock-to-output groups are compared
  at the same load outside the block. The pair model gives each output the grounded port
  net's own capacitance (up to 1.18 fF more at slow), and its load axis starts there.
* A missing model, an unparsed group and an arc that one model lacks are faults.
* The pair's model must equal the delivered ``bdet_<corner>.lib`` in every group but the
  cell's area and the supply pins. The netlist does not carry those (area 1,504,242 um2
  from the netlist's cells against 2,785,380 um2 from the layout).
* ``flow/arc_ports.tcl`` times the netlist with the SPEF pair and the stand-alone
  constraints ``bdet_func_<corner>.sdc``. ``flow/arc_ports.py`` sets each port's figure
  beside the delivered model's arc at the path's clock slew and data slew, or the SDC's
  load of 20 fF plus the pin's own capacitance.

Tolerances: 1 ps for delays and 5 ps for transitions where a model must equal a single
model, and 0.02 ps (the printed rounding) where it must be at least the larger one. We set
them after the first run of this comparison, from the interpolation error that it showed
in the early groups (0.54 ps in delay, 3.9 ps in transition at ``scan_out[1]``).

Results
-------

``make arc-compare`` took 28 s at 4 threads and printed ``ARC CHECK PASSED`` and
``PORT TIMING REPORTED`` at slow and fast:

.. code-block:: text

   clock-to-output, late      165   11418   11418  equal to grounded         +0.31        +342.63          +0.31          0.000
   clock-to-output, early     165   11456   11456  equal to unfilled         +3.93          -7.31        -343.63          1.180
   setup_rising               218   35073   35073  at least the larger       +0.14        +178.45         +21.78          0.000
   hold_rising                215   34830   34830  at least the larger       +0.13         +22.20        +126.85          0.000
   DELIVERED slow: build/arc/bdet_slow_pair.lib equals build/handoff/bdet_slow.lib in every group but the supply pins and the cell's area

Arc kinds beside handoff-05 (ps; a rule's figure is the largest difference or the least
margin, and the last column is the largest difference to the unfilled model at the same
table point):

======================= ============== ============== ============== ============== =================
Arc kind                Rule           arc-01 slow    arc-01 fast    handoff-05     Pair - unfilled,
                                                                                    slow / fast
======================= ============== ============== ============== ============== =================
clock-to-output, late   grounded       +0.31          +0.28          within 0.3     +342.6 / +118.6
clock-to-output, early  unfilled       +3.93          +1.28          0.0 to 5.8     -7.3 / -2.4
                                                                     earlier
max_clock_tree_path     grounded       +0.05          +0.02          equal          +13.0 / +5.9
min_clock_tree_path     unfilled       -0.05          -0.02          equal          -0.05 / -0.02
setup_rising            larger         +0.14          +0.04          +1.9 / +0.6    +178.5 / +55.6
hold_rising             larger         +0.13          +0.04          +0.7 / +0.2    +22.2 / +8.3
minimum_period          larger         +1.15          +0.35          at least       +143.3 / +37.0
min_pulse_width         larger         +3.51          +1.33          at least       +22.1 / +9.6
======================= ============== ============== ============== ============== =================

The early groups' figures of +3.93 and +1.28 ps are transitions. Their delays lie within
0.54 ps (slow) and 0.28 ps (fast) of the unfilled model at the same outside load. At the
same table point they lie up to 7.3 ps under it, which is the 0.0 to 5.8 ps that
handoff-05 saw by position. handoff-05 paired points by position, and this check pairs them
by index value, so the two columns are close but not the same measure.

At the ports the model's clock-to-output times the constraints' derate (1.05 late, 0.95
early) lies within 3.6 ps of the layout at slow and 1.9 ps at fast. Without the derate it
is 117 to 168 ps apart, so the writer leaves the delay arcs underated, and the chip's own
cell derate applies to them. The figures fit that within 3.6 ps. We did not confirm it
from the writer's documentation. Setup and hold tables already hold the derated paths:

=============== ====================== ============== ============== ==================
Ports           Check                  Model - layout Model - layout Direction
                                       slow (ps)      fast (ps)
=============== ====================== ============== ============== ==================
4 outputs       clock-to-output, late  +1.2 to +3.6   +0.9 to +1.9   model later
4 outputs       clock-to-output, early +0.3 to +2.0   +0.4 to +0.6   model later
4 inputs        setup                  -1.9 to +1.9   -1.0 to +2.4   mostly model lower
4 inputs        hold                   +0.8 to +2.1   +0.5 to +1.1   model higher
=============== ====================== ============== ============== ==================

The outputs are ``m_axis_tvalid``, ``s_axis_tready``, ``s_axil_rdata[0]`` and
``bist_dout[62]``, and the inputs ``m_axis_tready``, ``s_axis_tvalid``,
``s_axil_wdata[0]`` and ``bist_bm[29]``. A model figure above the layout's is pessimistic
for late delay and hold and optimistic for early delay and setup. The chip can therefore
see up to 2.0 ps more hold margin behind an early clock-to-output, and up to 1.9 ps more
setup margin at an input, than the layout has.

``make arc-compare-bad`` took 25 s. The check rejected every bad input: a setup value of
``m_axis_tready`` 1 ps under the larger model with the hold arc of ``s_axis_tvalid``
removed, the grounded model given as the pair's (19,452 setup and 12,564 hold points
under the larger model), a missing model, a model cut in the middle of the cell, and a
port that the port report lacks.

Not checked
-----------

* At typical the check fails (``make arc-compare ARC_CORNERS=typ``, 11 s, 109 faults). The
  pair's hold lies up to 0.17 ps and its setup up to 0.13 ps under the larger single model
  at 46 and 36 points, and a late clock-to-output lies 1.03 ps from the grounded model.
  Sign-off times only slow and fast, so the default target leaves typical out. The cause
  was not looked into.
* The port comparison reads the same SPEF pair as the model, so it tests the model writer
  and not the extraction. It covers eight ports in functional mode at one load each. The
  chip side of ``read_spef -min`` and ``-max`` was still not tried.
* The shift-mode models, pin capacitances, capacitance ranges and the transition and
  capacitance limits were not compared.
* The views are release 1.3's. The coming release must run the target on its own views.
