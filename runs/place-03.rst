place-03: new cells join the combiner group before legalization
===============================================================

Every cell that is in no group and lies in the combiner region's box joins the region's
group before detailed_placement (983 cells). The largest move in legalization fell from
414 to 137 um, and the reset and scan_en trees met timing.

One path still failed, a BIST address bit to partial-magnitude SRAM 3 through two
inverters of size 1 that drive long wires (-0.40 ns). The rest of the overflow sat in the
60 um channel between the quad SRAMs (V overflow per 100 um bin, lower row 822 and 453,
upper row 419 and 113). The channel is the short way north and south for the BIST
broadcast and the SRAMs' read data, and it held cells.

========================= ============ ============
Figure                    place-02     place-03
========================= ============ ============
WNS / TNS, slow (ns)      -2.65 / -152 -0.40 / -0.40
Overflow, combiner region 389          195
Overflow, total           2,629        2,070
========================= ============ ============
