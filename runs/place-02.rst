place-02: whole combiner in its region, routability-driven placement, setup repair
===================================================================================

Changes:

- Synthesis keeps the hierarchy for names only (logic is still optimised across the
  borders) and writes a flat netlist whose cells carry their module path
  (``u_combiner.g_lane[5].u_lane._0613_``). The region now holds 7,662 cells and
  167,975 um2, against 1,776 cells before. Synthesis grew by 105 cells.
- The band is sized for a density of 0.40 and its cells get 3 sites of padding each
  side, so that they fill the whole band at the placement density of 0.55 instead of
  packing into its west half.
- Global placement is timing- and routability-driven. The global-route layer
  adjustments are set only after placement, because the placer reads them too.
- repair_design is followed by repair_timing for setup.
- The Metal5 straps over the SRAMs go from a 16 um to a 38 um pitch, one VDD strap per
  supply zone. check_power_grid passes on VDD and VSS.

The overflow fell from 14,641 to 389 in the region. The worst setup paths are now the
reset and scan_en trees. repair_timing had reported none (WNS +0.33 ns, log excerpt
in ``tools/logs/place-02.txt``), so they appeared in legalization: its maximum
displacement was 414 um. The 988 buffers that placement and repair put into the band
belong to no group, and the legalizer pushed them out of the exclusive region, past the
SRAM rows.

::

   u_reset_sync.stages[1]$_DFF_PN0_/Q ... rebuffer10057/X (sg13g2_buf_1)   9.12
   u_combiner.g_lane[0].u_lane.lane_maximum[13]$_DFFE_PP0P_/RESET_B
   slack (VIOLATED)                                                       -2.65

========================= ============ ============
Figure                    place-01     place-02
========================= ============ ============
WNS / TNS, slow (ns)      -7.61 / -478 -2.65 / -152
Overflow, combiner region 14,641       389
Overflow, total           48,446       2,629
========================= ============ ============
