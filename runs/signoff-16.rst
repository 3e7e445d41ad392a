signoff-16: release 1.5's first full run
========================================

The RTL of release 1.5 (the CFAR's running column sums and the gated memory-test
registers, merged at commit f4b19ad) went through the flow in one build: ``make eco``,
then the fill again with the memory-test gap of Metal2 and Metal3 at 0.8 um (commit
6da8017, below), ``make views picture``, the views committed (3ce8771), and ``make signoff
SIGNOFF_OPTIONS=--record`` at 8 threads. Sign-off gave SIGNOFF PASS with the record written,
but two of our own limits on the fill failed, so this layout is not the release.

.. code-block:: text

   PASS  power        4 of 4 items passed, 503 s
   PASS  ir           2 of 2 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 731 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_subband=4 synth_cells=34986 die_area_um2=3.0106e+06 core_area_um2=2.9344e+06
            cell_area_um2=9.5391e+05 wire_length_um=4.2692e+06 power_mw=58.944 period_ns=7.2727
            setup_slack_ns=0.81955 hold_slack_ns=0.073772
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record

The workload power is 58.94 mW at typical with the SRAM additions recounted on this layout
(``make sram-power-toml``, signoff/macro_power.toml), 59.37 mW with the fill as grounded
metal, and the static IR drop 0.080% (0.96 mV). The density rules mark only TM2.c, and
every other own check passed: bounded fill timing, fill power, the SRAM addition against
its recount, the scan flush, the reset state with 9,444 storage cells, the abstract,
boundary, trial and parasitics checks, each with its bad input rejected.

Fill
----

The first fill of this layout, with release 1.4's gaps, left Metal2 at 34.5% and Metal3 at
35.0%, against the kit's global minimum of 35%. The CFAR's store takes more of the rows,
so the room at the designed gaps fell from 31.9% to 30.4% on Metal2 and from 24.7% to 23.1%
on Metal3. A trial of the Metal2 and Metal3 jobs alone on the unfilled GDS gave:

============================== ============ ============ ============ ============
Memory-test gap                Metal2 room  Metal2       Metal3 room  Metal3
============================== ============ ============ ============ ============
1.2 um (release 1.4)           30.4%        34.5%        23.1%        35.0%
0.8 um                         31.8%        35.4%        24.4%        36.0%
============================== ============ ============ ============ ============

Metal2 and Metal3 now keep 0.8 um from the memory-test wires, as Metal4 has since release
1.4. With that fill the two limits below failed:

.. code-block:: text

   total capacitance    611.502 pF -> 660.995 pF (+8.09%)
     clock                2352     32.184     32.955    +2.40%
     memory-test          3550    197.292    208.345    +5.60%
     other               40378    382.026    419.695    +9.86%
   FAIL total capacitance rises +8.09%, more than 8%
   func slow_1p08V_125C worst setup +0.8196 -> +0.6127 ns, loss 206.9 ps
   shift slow_1p08V_125C worst setup +1.2726 -> +1.1710 ns, loss 101.6 ps
   FAIL func slow_1p08V_125C: the fill takes 206.9 ps of setup, more than 150 ps

The memory-test class rose 5.60% against 5.64% in release 1.4, so the narrower gap did not
raise it. The setup loss lies on one family of paths, from ``s_axis_tvalid`` through the
counters' configuration load into ``u_counters.shadow_min_metric[*]`` and its neighbours:
the worst five unfilled endpoints (+0.820 to +0.827 ns) are all of it, and the next path
lies at +1.27 ns. On the worst one ``u_counters._1162_`` (``sg13g2_nand2_2``) drives
0.189 pF with a slew of 0.92 ns and takes 0.76 ns, so the fill's coupling on its long net
weighs more than anywhere else.

Fixes, for the next layout (commits acabb75 and 15b11db):

* The ECO stage repairs setup in functional mode up to a margin of 1.0 ns after its hold
  repair. Only that family lies under 1.0 ns in functional mode. In the flow's own mode the
  shift paths are timed at the functional period, so a wider margin there would spend the
  repair on them.
* Metal1 and Metal5 aim at 36% instead of 37%. Both met their target with room to spare
  (37.1% and 36.9%), and in run fill-05 one point of Metal4 took 0.09% off the total
  capacitance.

Not run
-------

The arc comparison, the kit's extra DRC rules and the clean-clone rebuild were left for
the layout that follows. The views and the record of this run were committed before the
fill limits were seen to fail.
