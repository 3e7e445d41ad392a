power-01: where the workload power of release 1.3 goes
======================================================

Sign-off gives 76.84 mW at typical on the sustained workload for the layout of release 1.3
(run signoff-10). We split that figure by group, by unit and by the registers' clock pins,
counted the registers by clock and hold path, and measured from the workload's activity
what the largest parts are spent on. Every figure below is from a clean clone of d5d20b7
and the sign-off folder of its ``make signoff`` build, whose report gives signoff-10's
figures (76.84 mW, 50,972 cells), and from its synthesized netlist. The layout and the
activity are those of the bench's workload run (59,396 cycles of ``clk``, 14,720 samples,
0.991 items a slot).

Power by group and by unit
--------------------------

``make power-units`` (``flow/power_units.tcl``) loads the final database, the typical
Liberty files (each SRAM's clocked read arc made combinational, as for the fill power),
the typical extraction and the activity, and computes every instance's power. The clock
network is found by walking back from every register and SRAM clock pin through buffers,
inverters and clock gates, and forward to the buffers that hang on a clock net. It holds
the 1,549 cells of sign-off's clock group, three of them leaf buffers that drive nothing
(``clkbuf_leaf_8_clk``, ``clkbuf_leaf_10_clk``, ``clkbuf_leaf_12_clk``, 2.6 uW each). The
clock-pin part of a register is its power computed again with every pin but the clock held
still (duty kept, no transitions). The total lies 1.3 uW (+0.002%) above sign-off's, all
of it in the clock network, and every group within 0.01%.

.. code-block:: text

   group              cells  internal switching   leakage     total  share  sign-off     diff
   clock network       1549     4.435     8.152    0.0004    12.587  16.4%    12.586   +0.01%
   registers           8601    38.525     2.271    0.0060    40.802  53.1%    40.802   -0.00%
   combinational     163434     2.671     6.254    0.0051     8.930  11.6%     8.930   +0.00%
   SRAMs                  8    14.500     0.024    0.0011    14.525  18.9%    14.525   +0.00%
   total             173592    60.130    16.701    0.0127    76.844 100.0%    76.842   +0.00%

Clock gates and SRAMs are counted in their units below. Cells that layout added carry no
unit prefix, so they have rows of their own.

======================== ======== ========= ================ ============== ===========
Unit (power-01)          cells    power mW  registers        register power clock pins
======================== ======== ========= ================ ============== ===========
clock tree               1,541    12.540    0                0              -
u_cfar                   5,472    12.192    1,256            5.232          78.1%
u_combiner               7,081    10.492    1,775            8.264          78.5%
u_transform              8,412    10.395    2,436            8.533          51.5%
u_correlator             3,942    9.170     732              4.768          69.9%
u_cluster                6,568    7.219     1,307            7.097          98.9%
u_polyphase              2,966    6.859     274              2.319          53.0%
layout-added             11,944   3.330     0                0              -
u_report_fifo            968      1.493     280              1.493          100.0%
u_bist                   476      1.392     213              1.358          89.1%
u_counters               1,044    1.217     214              1.208          99.4%
u_input                  115      0.257     36               0.242          67.2%
u_registers              335      0.168     57               0.168          100.0%
u_control                37       0.089     15               0.089          98.4%
reset synchronizers      6        0.030     6                0.030          99%
top level                66       0.001     0                0              -
total                    50,973   76.844    8,601            40.802         75.7%
======================== ======== ========= ================ ============== ===========

The total's cells count the 8 SRAMs and leave out the 122,612 filler cells and the 7
antenna diodes, whose power is below 0.1 uW. The SRAMs take 6.528 mW of u_cfar, 3.584 of
u_correlator, 3.291 of u_polyphase and 1.122 of u_combiner. The clock pins take 30.89 of
the 40.80 mW of the registers, and 98 to 100% in the cluster table, the report FIFO, the
counters and the registers, whose outputs seldom change. Only the transform and the
polyphase filter, where registers load in most cycles or sit behind the transform's gates,
spend about half on their clock pins.

Register census
---------------

``make register-census`` (``flow/register_census.py``) reads the synthesized netlist and
the typical Liberty files, walks each register's clock back to its port, and looks for a
path from each ungated ``clk`` register's output back to its data input through at most
three cells. On such a register it evaluates the data input's function over the cone of up
to eight cells before it, with Q and the cone's other inputs free (a signal and its
inverted copy count as one). A register is held when the function can keep Q and never
invert it, and counting when some input makes it invert Q.

================ ========= ===== ======== ========= ======== ===== ========
Unit             registers gated axil_clk clk only  feedback held  counting
================ ========= ===== ======== ========= ======== ===== ========
u_cluster        1,307     0     0        1,307     1,283    1,162 121
u_correlator     732       0     0        732       631      628   3
u_cfar           1,256     558   0        698       677      585   92
u_combiner       1,775     693   0        1,082     485      473   12
u_report_fifo    280       0     0        280       278      271   7
u_transform      2,436     1,932 0        504       294      258   36
u_polyphase      274       0     0        274       168      100   68
u_input          36        0     0        36        32       24    8
u_counters       214       0     0        214       212      20    192
u_control        15        0     0        15        9        1     8
u_registers      57        0     57       0         0        0     0
u_bist           213       0     0        213       0        0     0
synchronizers    6         0     2        4         0        0     0
total            8,601     3,183 59       5,359     4,069    3,522 547
================ ========= ===== ======== ========= ======== ===== ========

The netlist has 8 clock gate cells: one in u_cfar (558 registers), one in u_combiner (693)
and six in u_transform (924, 476, 252, 140, 84 and 56). The shortest feedback path is one
cell on 102 registers, two on 3,923 and three on 44. The structural counts equal an
estimate made on the same netlist before this census, unit for unit (3,183 gated, 59 on
``axil_clk``, 5,359 and 4,069). That estimate took every one of the 4,069 as held through
a load multiplexer, but 547 of them can invert Q: the six 32-bit counters, the cluster
table's ages and spans, the CFAR column accumulators and row number, the polyphase sums
and the position counters. They hold only when they do not count. That leaves 3,522 held
registers. The split is an estimate of its own, because the cone's inputs are taken as
free and an input combination that never occurs can move a register from one class to the
other. A cone of three cells gives 3,697 held, six cells 3,526 and eight cells 3,522. The
placed netlist, with its scan flops and buffers, gives the same 4,069 and 3,528 held.

``build/register_census/census.txt`` lists the held registers by base name. The largest
banks, with their power in this layout (``make register-census CENSUS_POWER=...``):

.. code-block:: text

   unit           base name                                              count   path  power mW clock pin
   u_cluster      u_cluster.entry_line[*][*]                               520    1/2    3.0069    2.9881
   u_report_fifo  u_report_fifo.entry[*][*]                                216      2    1.1565    1.1562
   u_combiner     u_combiner.u_store.g_macro[*].u_sram.read_data[*]        192    1/2    1.1164    1.0149
   u_combiner     u_combiner.g_window[*].head[*]                            96    2/3    0.5695    0.5087
   u_combiner     u_combiner.g_lane[*].u_lane.lane_maximum[*]               86    1/2    0.5583    0.4335
   u_cluster      u_cluster.closed_metric[*][*]                             80      2    0.4235    0.4233
   u_cluster      u_cluster.entry_metric[*][*]                              80    1/2    0.4223    0.4219
   u_cfar         u_cfar.cell_group[*]                                      64    1/2    0.3334    0.3091
   u_cfar         u_cfar.group_word[*]                                      64      2    0.3364    0.3081
   u_cfar         u_cfar.quarter_sum[*][*]                                  64  1/2/3    0.3563    0.3050
   u_cfar         u_cfar.u_rows.read_data[*]                                64    1/2    0.5289    0.3089
   u_cluster      u_cluster.closed_age[*][*]                                64      2    0.2985    0.2964
   u_correlator   u_correlator.u_history.read_data[*]                       64      2    0.4105    0.2886
   u_correlator   u_correlator.u_state.read_data[*]                         64    1/2    0.4154    0.2848
   u_cfar         u_cfar.column_sum[*][*]                                   56      2    0.2912    0.2657
   u_cluster      u_cluster.report_data[*]                                  54    1/2    0.2827    0.2827
   u_report_fifo  u_report_fifo.output_fields[*]                            54      2    0.2829    0.2828
   u_cfar         u_cfar.assembly[*]                                        48    1/2    0.2476    0.2310
   u_cluster      u_cluster.closed_subband[*][*]                            48      2    0.2552    0.2548
   u_cluster      u_cluster.closed_track[*][*]                              48      2    0.2566    0.2538
   u_cluster      u_cluster.entry_subband[*][*]                             48      2    0.2539    0.2538
   u_cluster      u_cluster.entry_track[*][*]                               48    1/2    0.2539    0.2538
   u_cluster      u_cluster.half_key[*][*]                                  48      2    0.2485    0.2470
   u_cluster      u_cluster.close_row[*]                                    32      2    0.1702    0.1700
   u_polyphase    u_polyphase.u_history.read_data[*]                        32      2    0.2602    0.1533
   u_cfar         u_cfar.threshold[*]                                       26    1/2    0.1447    0.1308
   u_correlator   u_correlator.raw_im[*]                                    24      2    0.1425    0.1057
   u_correlator   u_correlator.raw_re[*]                                    24    1/2    0.1454    0.1062
   u_cfar         u_cfar.product_high[*]                                    22      2    0.1214    0.1076
   u_cfar         u_cfar.product_low[*]                                     22      2    0.1313    0.1286
   u_cfar         u_cfar.reference_sum[*]                                   18    2/3    0.0997    0.0841
   u_correlator   u_correlator.absolute_im[*]                               18      2    0.1034    0.0952
   u_correlator   u_correlator.absolute_re[*]                               18      2    0.1071    0.0947
   u_correlator   u_correlator.larger[*]                                    18      2    0.1051    0.0941
   u_correlator   u_correlator.partial_im[*]                                18      2    0.1035    0.0791
   u_correlator   u_correlator.partial_re[*]                                18      2    0.1037    0.0820
   u_correlator   u_correlator.sum_im[*]                                    18      2    0.1313    0.0793
   u_correlator   u_correlator.sum_re[*]                                    18    1/2    0.1236    0.0823
   u_correlator   u_correlator.write_partial_im[*]                          18      2    0.1035    0.0791
   u_correlator   u_correlator.write_partial_re[*]                          18      2    0.1051    0.0820

Largest causes
--------------

``make power-causes`` (``flow/power_causes.py``) puts the power table, the census and the
activity together. The causes overlap (a held register can also never toggle), so their
figures do not add up.

**Registers clocked while they hold.** The 3,522 held registers take 20.29 mW, 17.77 mW of
it on their clock pins. Their outputs change in 4.9% of the cycles on average, so a gate
that opened only when Q changes would leave 17.00 mW of clock-pin power behind it. That is
the upper bound of what gating them can remove, before the gates' own power and the leaf
buffers behind them are counted. On 2,242 of them one input alone holds the register,
and that input loads in 18.2% of the cycles, which leaves 9.05 mW in the holding cycles.
The cluster table alone holds 1,162 registers with 6.34 mW on their clock pins, whose
outputs change in 0.23% of the cycles. Apart from the census, 1,487 registers never
changed in the workload and still took 7.93 mW (7.83 mW on their clock pins), 805 of
them held ones. Among them are 189 of u_bist's 213 registers (1.12 mW): its 149 input
registers, which sample the static memory-test ports every cycle, and the 40 bits of
``bist_dout`` above the channelizer's 24-bit word.

**Hold multiplexers.** The cells on the held registers' feedback paths, 6,991 in the
synthesized netlist, take 0.339 mW (151 of them are not in the layout by name). They
switch little while the register holds, so gating saves far more clock-pin power than
multiplexer power.

**SRAM cycles with the chip enable active.** None does nothing. On every macro the duty of
``A_MEN`` equals that of ``A_REN`` plus ``A_WEN`` (the wrapper makes one request a cycle
and asserts it), and the accesses per item equal the schedule of the specification
(section SRAM access schedule) within 0.022 once the 256-word sweep is counted:

============================ ======== ====== ======== ============== ==================
SRAM (power-01)              per item needed sign-off clock pin, one  schedule
                                             mW       request (est.)
============================ ======== ====== ======== ============== ==================
channelizer history          4.017    4.000  3.291    3.819          write, three reads
correlator history           2.009    2.000  1.964    3.874          read, masked write
correlator state             1.996    2.000  1.620    3.046          read, full write
partial magnitudes (4)       3.274    3.219  1.122    4.606          reads, write
CFAR rows                    3.999    4.000  6.528    6.890          15 reads, a write
total                                        14.525   22.235
============================ ======== ====== ======== ============== ==================

The timer takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent in the Liberty's
clock-pin conditions, which gives the clock pins 13.87 mW. With one request a cycle and
the Liberty's energy per read and per write, they take 22.24 mW, so sign-off's SRAM figure
is about 8.4 mW low and the block about 85.2 mW at typical. This is an estimate on the
kit's SRAM models at typical only, and it is largest on the partial-magnitude macros,
which are enabled in a fifth of the cycles. The CFAR rows are read 15 times for every row
written, since every group recomputes its 16-row column sums, and they take 6.9 mW in that
model. A running column sum would need about three accesses per four items, but it is a
change of the specification and needs 64 column sums in registers under a gate, so it is
not estimated further here.

**Wide operands toggling without use.** The multipliers are shared over the four cycles
of a slot and used in each (the polyphase and correlator products toggle 0.48 to 0.49 times
per bit and cycle), and the lanes' pair, quad and track sums compute one track a cycle. The
logic whose result is taken less often than its inputs change is small. The figure for the
unused share takes the transitions as spread evenly over the slot, so it is an estimate:

=========================== ========= ========= ========= ==========================================
Logic (power-01)            registers logic mW  unused mW why
=========================== ========= ========= ========= ==========================================
twiddle sums                72        0.246     0.184     each sum loaded once a slot
delayed products            88        0.777     0.189     loaded every cycle, read in two of four
correlator raw sums         48        0.165     0.124     each sum loaded once a slot
combiner lane comparison    19        0.070     0.053     metric loaded once a slot
polyphase rounding          28        0.045     0.034     branch output loaded once a slot
memory-test read-back       64        0.034     0.034     follows read data outside BIST sessions
=========================== ========= ========= ========= ==========================================

The delayed products' 0.777 mW is their register power, of which half the data part is
unused. ``bist_dout`` follows the channelizer history's read data in every cycle while
``bist_sel`` is 0, as it is in the workload (24 of its 64 bits toggle, 0.139 transitions
per bit and cycle over all 64, 0.480 mW in its registers), though the memory-test
controller reads it only in a BIST session.

**Cells that layout adds.** Placement takes the 40,416 synthesized cells to 47,051, and the
final layout has 50,972 without fill (8 SRAMs aside). Of these, 37,480 are synthesized
cells still under their names, 11,944 were added by placement and repair, 1,541 belong to
the clock trees and 7 are antenna diodes. By the name of the step that added them:

============================================ ======= ======== ======
Added cells (power-01)                       cells   power mW share
============================================ ======= ======== ======
clock tree, leaf buffers                     1,252   8.209    10.7%
clock tree, buffers above the leaves         256     3.548    4.6%
timing-driven placement, buffers, inverters  7,433   2.367    3.1%
repair for the fanout limit                  2,052   0.519    0.7%
clock tree, SRAM repeaters and buffers       23      0.752    1.0%
timing repair's remapped gates               1,191   0.341    0.4%
load and slew, capacitance repair            611     0.042    0.1%
hold repair                                  275     0.026    0.0%
port buffers                                 382     0.036    0.0%
axil_clk delay buffers                       10      0.031    0.0%
total                                        13,485  15.870   20.7%
============================================ ======= ======== ======

The clock trees take 12.54 mW, most of it in the leaves, which drive eight registers each
because the kit's fanout limit of 8 holds on clock nets too (8,601 registers need at least
1,076 leaves). The other added cells take 3.33 mW (4.3%). At placement
(``build/place/buffers.txt``) the buffer trees below non-buffer drivers hold 5,170
buffers, and the fanout limit alone needs 3,290 of them. Placement's rebuffering takes out
synthesized buffers, so 2,039 synthesized cells are gone after placement and 2,936 in the
final layout. The fanout repair grows from 622 cells at placement to 2,052 after the clock
tree, routing and ECO stages.

What was run
------------

.. code-block:: text

   make power-units SIGNOFF_DIR=<clone>/build/signoff/bdet BUILD=<work>        (54 s, one thread)
   make register-census NETLIST=<clone>/build/synth/bdet.v BUILD=<work> CENSUS_POWER=<work>/power_units/instances.tsv
   make power-causes SIGNOFF_DIR=<clone>/build/signoff/bdet NETLIST=<clone>/build/synth/bdet.v BUILD=<work>
   make power-units-bad SIGNOFF_DIR=<clone>/build/signoff/bdet BUILD=<work>
   make register-census-bad BUILD=<work>

Each check was seen to fail on its bad inputs:

.. code-block:: text

   FAIL no activity file .../power_units/bad/activity/absent.tcl
   FAIL group SRAMs is empty
   the power check rejected the missing activity and the empty group, as it should
   FAIL no registers in tests/cases/census_no_registers.v
   FAIL tests/cases/census_unparsed.v:11: unparsed statement, expected '.'
   the census rejected the netlist without registers and the unparsed line, as it should

``flow/power_causes.py`` fails when an input is missing (seen once with an absent census
table). The census was also run on the placed netlist and at cone depths of three and six
cells, as quoted above.

Not run: no new simulation, so the SRAM enables' joint figures rest on the wrapper's
assertion and not on a count of cycles, and the unused shares above are estimates. No
change to the RTL or the flow was tried, so no saving here has been measured, and the
power of the clock gates and leaves that gating would add is not estimated. The grounded
fill's power (77.32 mW, run signoff-10) was not split by unit.
