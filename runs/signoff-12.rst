signoff-12: release 1.4, the gated layout signed off
====================================================

The layout of run gating-02 was built by ``make signoff`` in a build of commit f156a85
(``make eco``, then ``make signoff`` at 8 threads). Its views went into ``views/`` at
commit cbb9a58, and ``signoff run signoff/bdet.toml --record -j 8`` on that commit and the
same build gave SIGNOFF PASS: 30 checks passed, frozen, levels and faults not applicable,
and the record check wrote its 14 figures to ``runs/signoff.csv``. The ``make signoff``
run before the views were committed failed only the rebuilt check (the committed views were
still release 1.3's) and the record check (figures against release 1.3's).

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record
   figures: synth_cells=33787 cell_area_um2=8.8736e+05 wire_length_um=4.2603e+06
            power_mw=58.133 setup_slack_ns=0.84612 hold_slack_ns=0.093829

Power
-----

The workload power at typical is 58.13 mW against release 1.3's 76.84 mW (signoff-10),
24.3% less, and the goal of at most 65.0 mW holds. With the fill as grounded metal it is
58.52 mW (``make fill-power``, +0.39 mW, all of it switching). ``make power-units`` on this
run reproduces sign-off's figure to the microwatt.

.. list-table:: Workload power at typical by group (mW)
   :header-rows: 1
   :widths: 30 20 20 20

   * - group
     - release 1.3 (power-01)
     - release 1.4
     - change
   * - registers
     - 40.80
     - 26.23
     - -14.57
   * - clock network
     - 12.58
     - 10.14
     - -2.44
   * - combinational
     - 8.94
     - 7.23
     - -1.71
   * - SRAMs
     - 14.53
     - 14.53
     - 0.00
   * - total
     - 76.84
     - 58.13
     - -18.71

.. list-table:: Workload power at typical by unit (mW; register clock pins in brackets)
   :header-rows: 1
   :widths: 28 24 24

   * - unit
     - release 1.3 (power-01)
     - release 1.4
   * - CFAR
     - 12.19 (4.09)
     - 10.22 (2.01)
   * - clock tree
     - 12.53
     - 9.72
   * - transform
     - 10.40 (4.40)
     - 9.65 (3.52)
   * - combiner and store
     - 10.49 (6.48)
     - 9.05 (4.97)
   * - correlator
     - 9.17 (3.33)
     - 7.14 (1.18)
   * - polyphase filter
     - 6.86 (1.23)
     - 6.92 (1.01)
   * - cluster table
     - 7.22 (7.02)
     - 1.49 (1.08)
   * - cells added by layout
     - 3.34
     - 1.82
   * - report FIFO
     - 1.49 (1.49)
     - 0.07 (0.05)
   * - BIST
     - 1.39 (1.21)
     - 1.37 (1.21)
   * - counters
     - 1.22 (1.20)
     - 0.21 (0.18)
   * - input, registers, control, synchronizers
     - 0.54
     - 0.49

Register clock pins take 15.57 mW against 30.89 mW. The clock gates themselves take
0.42 mW. The SRAMs draw what they did, since the function and schedule are the same.

Registers and cells
-------------------

``make register-census`` on the synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.3 (power-01)
     - release 1.4
   * - clock gate cells
     - 8
     - 94
   * - registers behind a gate
     - 3,183
     - 6,770
   * - registers on ``clk`` without a gate
     - 5,359
     - 1,773
   * - of those, holding through a multiplexer
     - 3,522
     - 278
   * - of those, counting
     - 547
     - 229
   * - synthesized cells
     - 40,416
     - 33,787
   * - placed cells after placement
     - 47,051
     - 40,973
   * - placed cells in the final layout (sign-off)
     - 50,972
     - 44,213

The 278 registers that still hold through a multiplexer, by group and reason:

* combiner lane maximum and its track (90 and 12): loaded on a comparison of data, which
  may be true in any cycle of the slot;
* read data registers of the CFAR rows (64) and the channelizer history (32): their SRAMs
  read in 15 of 16 and 3 of 4 cycles;
* counter configuration shadows (20): their enable is high in reset;
* polyphase coefficient index (8): loaded in every cycle at the full rate;
* cluster entry flags (19) and 33 single bits and small fields (CFAR subband stages,
  result subband, store rotation, valids): fewer than eight registers on one enable,
  below the bank that the plan counts worth a gate.

Placement adds 8,336 cells and takes 1,150 synthesized buffers out, 7,186 more cells in
all, where release 1.3's added 8,674 and took 2,039 out, 6,635 in all (census of ``make
place``). The added cells are 5,555 timing buffers against 7,255, 657 fanout and 475 slew
buffers against 622 and 386, 382 port buffers, 37 hold buffers against 29, and the 1,230
buffers of the reset tree, which replace 1,644 that timing-driven placement had put on
the reset net. The fanout limit of 8 alone needs 2,769 buffers in the trees of the placed netlist against
3,290: the gated banks drive their enables to one gate each instead of a multiplexer per
register, so the widest data nets shrink. The largest net is still the reset, with 8,539
loads. The final layout holds 44,213 cells with the tree, the hold buffers and the 595
SRAM input diodes.

Timing, fill and checks
-----------------------

* Setup +0.846 ns at slow (func), hold +0.094 ns at fast; shift mode at 50 MHz holds.
* Fill timing bounded from both sides: setup +0.786 ns func and +1.022 ns shift at slow,
  hold +0.091 ns at fast. The fill adds 7.36% to the total net capacitance and 2.20% to the
  clock nets, and takes 50.4 ps (func) and 58.1 ps (shift) of setup at slow.
* Static IR drop 0.121% (1.46 mV). Clock skew 0.172 ns, port skew 0.089 ns.
* Clocks: mean arrival of ``clk`` 1.897 ns and ``axil_clk`` 1.910 ns at slow in sign-off;
  at typical 1.210 and 1.195 ns, within the 0.2 ns of the specification at every corner.
  The worst gated branch lies +0.060 ns from the free registers (tree stage).
* Scan flush through all 8 chains and the four-state reset check pass on the final
  netlist, each with its broken twin rejected.
* Views: the abstract, boundary (both modes, every corner), trial and parasitics checks
  pass. Worst port setup +1.118 ns (``m_axis_tready``, slow) and hold +0.090 ns
  (``scan_in[0]``, fast, shift), against +1.026 and +0.077 ns in release 1.3 (handoff-06).
  The views' mean clock arrivals lie within 1.8 ps of sign-off's.
* The abstract equals release 1.3's in its header, every pin's place, layer, direction
  and use, the supply straps and the obstructions. Only the antenna figures of 327 pins
  differ, since they describe the new routing behind each pin.
* ``make arc-compare`` on the new views: ARC CHECK PASSED at slow and fast. Late
  clock-to-output equals the grounded model within 0.50 ps, early the unfilled one within
  3.26 ps at the same outside load, setup and hold lie at least 1.30 and 1.05 ps above the
  larger single model at slow (0.40 and 0.31 ps at fast), and the pair's models equal the
  delivered ones in every timing group. The ports timed on the layout lie within 2.8 ps of
  the derated models.

Failed and not checked
----------------------

* ``make drc-density`` fails on Metal4, with markers besides TM2.c: M4.j, global Metal4
  density 32.5% against 35%, and M4Fil.h, one 800 um window under 25% (at 800, 400). The
  fill finds room for 33.1% at most. The gated clock trees and the BIST unit's long buses
  leave Metal4 room broken into gaps too narrow for fill: the room in the rows is 30.3% of
  their area against 39.1% in release 1.3, and what fits 22.7% against 29.7%. Trials of
  Metal4-only fills on the gating-02 trial layout with its clock and memory-test keep-offs
  cut to the kit's minimum reached 34.2% (limit 35.0%). TopMetal1, which fell to 24.8%
  with release 1.3's gaps, reaches 28.1% with the gaps of commit f156a85.
* The arc comparison ran at slow and fast; at typical it failed on release 1.3's views by
  up to 0.17 ps (run arc-01) and was not run here.
* The kit's extra DRC rules were not run on this GDS.
