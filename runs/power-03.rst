power-03: release 1.5 under the power goal on the corrected figure
==================================================================

Counted as they occur, the SRAM accesses put release 1.4 at 66.52 mW on the workload at
typical, 1.52 mW over the goal of 65.0 mW (run power-02). The causes that power-01 and
signoff-12 measured were taken in order of size, and two changes were made, each reviewed
as a change of the specification before its RTL:

* The CFAR keeps running column sums in a gated store and reads its rows SRAM twice per
  group and time step instead of 15 times, with one group per row rebuilt from the SRAM so
  that an upset lasts at most 32 rows (specification, section CFAR, findings RS-01 to
  RS-07, runs cfar-01 and cfar-02).
* The 146 memory-test registers that feed the SRAMs' test pins load only around a session
  (specification, section Clocking, findings BG-01 to BG-07, run bist-01).

Each change was laid out alone from release 1.4's tree, and both together are release
1.5. The figures are sign-off's, each with the SRAM additions counted on its own layout
(``make sram-power``, the layout's own sign-off run).

.. list-table:: Savings on the corrected figure (workload, typical, mW)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - change
     - before
     - after
     - saving
     - run
   * - release 1.4, SRAMs counted
     - 58.13
     - 66.52
     - 
     - signoff-14, power-02
   * - CFAR running column sums alone
     - 66.52
     - 60.19
     - 6.33
     - cfar-02, counted here
   * - memory-test gate alone
     - 66.52
     - 64.52
     - 2.00
     - bist-01, counted here
   * - both, release 1.5
     - 66.52
     - 58.94
     - 7.58
     - signoff-16

The CFAR change takes the rows SRAM from 54,948 reads to 10,304 and from 6.92 mW to
1.79 mW (counted). Its store of 896 registers sits behind gates that open once per group,
so the unit's registers draw more than before, but the SRAM saving outweighs it. Sign-off's
own figure for the SRAMs falls from 14.50 to 8.43 mW, and the count from 22.89 to 17.76 mW,
so the addition grows from 8.39 to 9.34 mW: the fewer the CFAR reads, the more the timer's
independent enables underrate them.

Of the memory-test gate's 2.00 mW, 1.11 mW is traceable to the change in run bist-01 (the
BIST unit from 1.365 to 0.510 mW and its own clock cells from 0.409 to 0.157 mW). The rest
lies in a clock tree built afresh, and the combined layout keeps less of it: the two
changes save 8.33 mW apart and 7.58 mW together.

Candidates measured and dropped:

* A gate on ``bist_dout``: with ``bist_sel`` at 0 it follows the channelizer history's
  read data register, which loads in 74.4% of the cycles, so the gate would save about
  0.09 mW before its own cost (run bist-01).
* Gates on the read data registers of the channelizer history and of the CFAR rows: they
  load in 74.4% and, in release 1.4, 92.5% of the cycles, worth about 0.04 and 0.03 mW.
  In release 1.5 the rows' register loads in 2 cycles of 16 and is gated with the store.

The other candidates of the list (the combiner's lane maxima, the leaves below the gates)
were not tried, because the two changes reached the goal with 6.06 mW to spare.

Power by group and by unit
--------------------------

``make power-units`` on the sign-off runs of the three releases (power-01's for release
1.3, signoff-14's for 1.4 and signoff-17's for 1.5), with each unit's SRAMs taking their
own counted difference to sign-off's figure (run power-02 and ``make sram-power`` on
signoff-17), so that the three columns are on the same corrected figure. In sign-off
itself the CFAR rows and the correlator history share the 256x64's addition; here each
instance carries its own.

.. list-table:: Workload power at typical, SRAM accesses counted (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - group or unit
     - release 1.3
     - release 1.4
     - release 1.5
   * - registers
     - 40.80
     - 26.23
     - 25.05
   * - clock network
     - 12.59
     - 10.14
     - 9.08
   * - combinational
     - 8.93
     - 7.23
     - 7.04
   * - SRAMs (counted)
     - 22.92
     - 22.92
     - 17.78
   * - total
     - 85.23
     - 66.52
     - 58.95
   * - combiner and store
     - 14.16
     - 12.71
     - 12.72
   * - correlator
     - 12.93
     - 10.89
     - 10.91
   * - transform
     - 10.40
     - 9.65
     - 9.66
   * - clock tree
     - 12.54
     - 9.72
     - 8.65
   * - polyphase filter
     - 7.43
     - 7.50
     - 7.42
   * - CFAR
     - 12.59
     - 10.62
     - 5.06
   * - cells added by layout
     - 3.33
     - 1.82
     - 1.76
   * - cluster table
     - 7.22
     - 1.49
     - 1.49
   * - BIST
     - 1.39
     - 1.37
     - 0.50
   * - counters
     - 1.22
     - 0.21
     - 0.21
   * - report FIFO
     - 1.49
     - 0.07
     - 0.07
   * - input, registers, control, synchronizers
     - 0.55
     - 0.49
     - 0.50

The CFAR falls by 5.56 mW, its SRAM from 6.92 to 1.79 mW and its registers' power from
3.27 to 2.90 mW, although it now has 2,098 registers against 1,256, since the store loads
once per group. The BIST unit falls by 0.87 mW, and the clock tree by 1.07 mW. The combiner,
correlator, transform and polyphase filter draw what they did.

What was run
------------

.. code-block:: text

   make sram-power BUILD=<build of cfar-02> SIGNOFF_DIR=<its sign-off run>
   make sram-power BUILD=<build of bist-01> SIGNOFF_DIR=<its sign-off run>
   make power-units SIGNOFF_DIR=<signoff-14's run> BUILD=<work>
   make power-units SIGNOFF_DIR=<signoff-17's run> BUILD=<work>

Not run: the layouts of cfar-02 and bist-01 were judged by sign-off's power, slack, clocks
and electrical checks only, without fill, and the savings of each change alone include
the differences of a clock tree built afresh.
