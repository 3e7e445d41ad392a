place-01: first placement at six lanes
======================================

We reran the first flow unchanged after LANES was set to 6 (40,319 cells from
synthesis, 48,652 after placement repair), to have a baseline at the chosen size.

The combiner region held only 1,776 of the combiner's cells. Synthesis flattens the
design and gives its gates made-up names (``_35707_``), so the pattern ``u_combiner*``
found the registers alone. The lanes' adders, selects and the read-data multiplexers
were placed above and below the quad, and their nets crossed the SRAM rows, where only
Metal5 passes. The worst setup path shows the result: read_pending of partial-magnitude
SRAM 3 reached its 48 read-data multiplexers through 17 inverters and buffers of size 1.

::

   u_combiner.u_store.g_macro[3].u_sram.read_pending$_DFF_PP0_/Q   0.64
   rebuffer2560/X (sg13g2_buf_1)  ...  rebuffer2603/Y (sg13g2_inv_1)   13.11
   u_combiner.u_store.g_macro[3].u_sram.read_data[17]$_DFFE_PP0P_/D   14.14
   slack (VIOLATED)                                                   -7.61

========================= ============ ============
Figure                    place-00     place-01
========================= ============ ============
Lanes                     8            6
WNS / TNS, slow (ns)      -3.96 / -425 -7.61 / -478
Overflow, combiner region 16,304       14,641
Overflow, total           61,609       48,446
========================= ============ ============

Fix: name every cell by its module path, so that the region takes all combiner cells
(place-02).
