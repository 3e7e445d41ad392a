synth-lanes6, synth-lanes8, synth-lanes10: choosing the number of combiner lanes
================================================================================

The first full synthesis of the complete RTL counted the cells at each lane count that the
specification allows (6 to 10). The specification estimates about 31,000 standard cells
and leaves the lane count to this trial. We synthesized the same RTL at 6, 8 and 10 lanes with the
flow's synthesis script, at the slow corner and 7.27 ns.

========= ====== ========== ========================= ==========================
Lanes     Tracks Cells      Registers                 Area with SRAMs (um\ :sup:`2`)
========= ====== ========== ========================= ==========================
6         24     40,319     8,601                     1,282,545
8         32     41,193     8,825                     1,299,815
10        40     42,824     9,049                     1,325,011
========= ====== ========== ========================= ==========================

Every count is above the estimated 31,000. Six lanes come nearest, so ``LANES`` is 6. The
lanes are a small share of the block: each pair of lanes adds about 1,000 cells. The
overrun sits elsewhere, against the first estimates: the clustering table and
its closed-report buffer (about 6,700 cells against 2,000 for clustering and reports),
the CFAR with its column-sum shift register (5,500 against 2,500), the correlator (4,000
against 2,500) and the transform (8,100 against 7,000). Registers are 8,601 against the
estimated 6,600, and each is a scan flop of 63.5 um\ :sup:`2` after the swap.

Synthesis later kept the hierarchy for cell names only (run place-02), which moved the
count at 6 lanes to 40,424. The outline follows the measured area at 48%, so the larger
count gives a larger core (2,098.08 x 1,398.60 um) than the first estimate of
1,973 x 1,315 um.
