signoff-08: sign-off of the filled layout built with the flow's own RC settings
===============================================================================

``signoff run signoff/bdet.toml -j 8 --record`` on commit 7158f2f. The layout is the one
of run rc-01, rebuilt in ``build/`` by ``make eco`` at 6 threads (the DEF is byte-equal to
rc-01's), with the block's fill of run fill-02 in its GDS. The views were rebuilt and
committed before the run, so ``rebuilt`` compares them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1530 s
   PASS  lvs          13 of 13 items passed, 1466 s
   PASS  mutants      2 of 2 items passed, 1194 s
   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, levels, faults, record

DRC and LVS read the filled GDS, with the fill in its top cell on the filler datatypes, and
passed with the SRAMs as the kit's black boxes. The mutant check now counts the clock gate
bench (run mutants-01).

============================== ================== ==================
Figure                         signoff-06         signoff-08
============================== ================== ==================
Setup, func, slow              +0.881 ns          +0.822 ns
Setup, shift, slow             +1.262 ns          +1.151 ns
Hold, fast                     +0.107 ns          +0.106 ns
clk mean arrival, slow         1.699 ns           1.879 ns
Clock skew (sign-off's)                           0.181 ns
Placed cells                   49,736             50,977
Cell area                      919,605 um2        931,729 um2
Wire length                    3.864 m            3.947 m
Power, test=workload, typical  76.66 mW           76.84 mW
Static IR drop, worst rail     0.104%             0.087% (VSS, 1.05 mV)
Mutants caught                 28 of 30, 20 of 20 30 of 30, 20 of 20
RTL points on random cycles    233                234
============================== ================== ==================

The worst setup path at slow runs from ``u_cluster.touch[7]`` to ``u_cluster.span[2]``
(func) and from ``u_control.q2`` to ``A_BIST_EN`` of a magnitude SRAM (shift). The worst
hold at fast ends on the scan input of ``u_combiner.g_lane[1].u_lane.pair_sum[1][8]``. The
clock trees are about 0.18 ns later than route-04's, because the tree builder now sees
the kit's via resistance (run rc-01), and every slack still holds.

Our own checks ran apart on the same layout: the views' parasitics equal sign-off's
(0.000% at every corner, clock arrivals within 2.9 ps), the boundary and abstract checks
and the integration trial pass (runs handoff-04, trial-02), the density rules on the
filled GDS give only TM2.c and the fill timing holds (run fill-02). The gate-level scan
flush and reset check ran in the clean-clone run signoff-09.
