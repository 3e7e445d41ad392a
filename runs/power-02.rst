power-02: the SRAMs counted as they are accessed
================================================

Sign-off gave release 1.4 58.13 mW at typical on the workload (run signoff-14), and run
power-01 estimated that its SRAM figure is about 8.4 mW low, from the wrapper's assertion
of one request a cycle. This run counts the accesses instead, and makes sign-off's own
figure carry the count.

What was run
------------

``tb/sram_count.sv`` is bound to every SRAM macro, and the bench's workload (``+test=workload``,
seed 1, 7.2727 ns) ran on the final netlist of release 1.4 (build of signoff-14) in the
simulator, with the kit's cell and SRAM models (``make sram-count``). The counter samples the
pins at every falling clock edge and counts each rising edge by the state of
(``A_MEN``, ``A_WEN``, ``A_REN``) and each pin transition by ``A_MEN``. ``make sram-power``
(``flow/sram_power.py``) then reads the typical Liberty files, sign-off's
``power/instances.tsv`` and its activity, and computes each instance's internal power.

The counted run is the one that gives sign-off its activity: 59,396 cycles of ``clk``,
14,720 samples and 13 reports, and every counted pin transition equals sign-off's activity
for that pin (the check allows 0.5%, the largest difference found was 0.000%). The same
counter on the RTL gives the same counts for every instance.

.. code-block:: text

   counted workload 431935.0 ns, pin transitions within 0.000% of sign-off's activity
   instance                                                    reads writes   idle  sign-off  counted estimate   added
   u_cfar.u_rows.g_256x64.u_macro                              54948   3920    528     6.523    6.921    6.889  +0.398
   u_combiner.u_store.g_macro[0].u_sram.g_256x48.u_macro        8102   4352  46942     0.296    1.242    1.197  +0.946
   u_combiner.u_store.g_macro[1].u_sram.g_256x48.u_macro        8158   4352  46886     0.298    1.247    1.202  +0.949
   u_combiner.u_store.g_macro[2].u_sram.g_256x48.u_macro        8102   3520  47774     0.262    1.148    1.104  +0.886
   u_combiner.u_store.g_macro[3].u_sram.g_256x48.u_macro        8158   3457  47781     0.262    1.146    1.102  +0.884
   u_correlator.u_history.g_256x64.u_macro                     14657  14913  29826     1.960    4.059    3.874  +2.099
   u_correlator.u_state.g_64x64.u_macro                        14657  14721  30018     1.617    3.273    3.046  +1.656
   u_polyphase.u_history.g_256x32.u_macro                      44160  14976    260     3.281    3.855    3.818  +0.574
   total                                                                              14.500   22.892   22.233  +8.392

``sign-off`` is the instance's internal power in sign-off's table, ``counted`` the count at
the Liberty's energies (clock pin and input pins), and ``estimate`` power-01's method (duty
of ``A_REN`` and of ``A_WEN`` times the energy of a read and of a write). No edge had
``A_WEN`` or ``A_REN`` high with ``A_MEN`` low. The estimate lies 0.66 mW under the count,
most of it the pin transitions of the correlator's data and masks.

The release 1.3 layout (clean clone of d5d20b7, sign-off folder of signoff-10) gives the
same counts and the same differences to the access, since the schedule did not change and
sign-off's SRAM figures are equal to the microwatt.

Sign-off's figure
-----------------

``signoff help layout`` (section power) offers ``[power] macro_mw.MACRO``, which adds one
figure to each instance of a macro. A trial with 1.0 mW on the 256x64 raised ``power_mw``
and ``macro_power_mw`` by 2.000 mW and left ``power/instances.tsv`` as it was, and the IR
script took the CFAR rows' instance at 7.528 mW against 6.528 mW, so the static IR drop
sees the addition, instance by instance. The worst drop stayed at 0.121%, whose point is
not at an SRAM.

``make sram-power-toml`` wrote the mean difference of each macro's instances into
``signoff/macro_power.toml``, which ``signoff/bdet.toml`` now includes:

.. code-block:: text

   macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.5741
   macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.9162
   macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 1.2486
   macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 1.6560

The CFAR rows and the correlator history share the 256x64's figure, so each carries
1.249 mW in sign-off against its own +0.398 and +2.099 mW. The total is exact, and the IR
drop sees 0.85 mW too much at the CFAR rows and 0.85 mW too little at the history.

``signoff run --only power,ir,goals`` on the signoff-14 layout with the additions:

.. code-block:: text

   PASS  power        4 of 4 items passed, 108 s
   PASS  ir           2 of 2 items passed
         fail power_mw: 66.525 (at most 65)
   figures: power_mw=66.525 macro_power_mw=22.922 ir_drop_pct=0.12125

Release 1.4 draws 66.52 mW on the corrected figure and misses the 65.0 mW goal by
1.52 mW. The goals check's other two items failed only because a partial run measures no
bench or die figure.

.. list-table:: Workload power at typical, corrected for the SRAM accesses (mW)
   :header-rows: 1
   :widths: 28 18 18

   * - group
     - release 1.3
     - release 1.4
   * - registers
     - 40.80
     - 26.23
   * - clock network
     - 12.59
     - 10.14
   * - combinational
     - 8.93
     - 7.23
   * - SRAMs (counted)
     - 22.92
     - 22.92
   * - total
     - 85.23
     - 66.52
   * - sign-off's figure before the correction
     - 76.84
     - 58.13

The check
---------

``make sram-power-check`` recounts on the final layout and compares with the committed
additions, and ``make sram-power-check-bad`` raises the first one by 0.2 mW and must see
the check fail. Both ran on the signoff-14 build:

.. code-block:: text

   PASS the committed SRAM additions equal the recount within 0.1 mW
   FAIL macro RM_IHPSG13_1P_256x32_c2_bm_bist: committed 0.7741 mW, recount 0.5741 mW, difference +0.2000 mW (limit 0.1 mW)
   the SRAM power check rejected the raised addition, as it should

``flow/sram_power.py`` fails on a Liberty table it cannot read as a scalar energy, on a pin
with energy that the count does not cover, on instances that differ between the count and
sign-off, on unparsed lines and on counts that disagree with sign-off's activity. Seen to
fail while it was written: a Liberty attribute without its semicolon, which the kit's SRAM
files have, and instance names with escaped brackets in the activity.

Not run or not checked
----------------------

* The energies are the kit's typical Liberty values. Their conditions are the pins' states
  at the clock edge, and nothing of the macro's internal timing is modelled.
* A_DOUT has no internal energy in the Liberty, so the read data's own switching is the
  output nets' switching that sign-off computes.
* The shared 256x64 figure misplaces 0.85 mW between two instances in the IR drop, as
  above.
