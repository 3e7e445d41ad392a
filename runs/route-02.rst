route-02 to route-04: the Metal5 core straps and the designed clock trees together
================================================================================

The grid of run pdn-02 and the clock trees of run cts-02 were built and tested apart,
each on the place-07 placement. These runs join them with the frozen outline and take
the block from synthesis to GDS (``make eco handoff picture THREADS=8``, about 4.5
minutes), then judge the layout with ``signoff run --only slack,electrical,clocks``.
Runs pdn-02 and cts-02 had also met a repair miss that sign-off's heavier extraction shows:
a pin at 301.1 of 300 fF (pdn-02) and a BIST read net at 2.79 of 2.507 ns (cts-02).

**route-02.** The ECO stage's design repair got 15% margins on slew and load. Sign-off
then failed two checks. An SRAM output (``A_DOUT[25]`` of partial magnitudes 1) drove
112 fF against its 64 fF limit: the ECO had put a buffer on that net, and legalization,
which may move only new cells on a routed layout, placed it 330 um from the pin. Reset
recovery at slow missed by 0.131 ns on 5 of 8,601 endpoints, on the path from
``u_reset_sync.stages[1]`` to ``u_combiner.u_store.g_macro[3].u_sram.read_data[14]``,
where the ECO had added about 15 repeaters, most of drive 1 and 2, that zigzag around x = 1,300 to
1,500 um. The flow's own slack at slow fell from +0.564 to +0.069 ns in the ECO.

**route-03.** The margins moved to placement instead (35% on slew, 20% on load), where new
buffers still find room. Placement grew by 786 cells, and global routing overflowed
47 tracks in the combiner region (1,139 in all), so the run stopped there.

**route-04.** Placement repairs as in place-08, design repair on global routes keeps 15%
of each slew and load limit in hand, and the ECO repairs without margins. The ECO then
only adds hold buffers (64 cells new or resized), and sign-off's quick check passes.

============================== ============== ============== ==============
Figure                         route-02       route-03       route-04
============================== ============== ============== ==============
cells after placement          47,119         47,905         47,119
combiner overflow / total      0 / 82         47 / 1,139     0 / 82
setup WNS at placement, slow   +0.746 ns      +0.544 ns      +0.746 ns
flow slack after ECO, slow     +0.069 ns      not run        +0.788 ns
sign-off setup, slow           -0.131 ns      not run        +0.881 ns
sign-off hold                  not judged     not run        +0.107 ns
sign-off electrical            1 pin over     not run        pass
============================== ============== ============== ==============

route-04 is the layout that the full sign-off judges (record signoff-04).
