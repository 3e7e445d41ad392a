place-04: wider quad channel
============================

The channel between the quad SRAMs grew from 60 to 120 um, and the quad moved west
(the channelizer's share of the core width went from a third to 0.30), which keeps an
east strip of 156 um for the CFAR and clustering. A second, short setup repair after
legalization repairs the paths that legalization lengthened.

Setup met (+0.72 ns), but the overflow rose again: the placer filled the wider channel
with cells, which took the vertical tracks (598, 495, 610 and 489 per 100 um bin in the
lower row).

========================= ============ ============
Figure                    place-03     place-04
========================= ============ ============
WNS / TNS, slow (ns)      -0.40 / -0.40 +0.72 / 0
Overflow, combiner region 195          430
Overflow, total           2,070        2,530
========================= ============ ============
