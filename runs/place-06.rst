place-06: quad channel of 150 um
================================

With the channel at 150 um the total overflow halved (70), all of it still vertical in
the lower row's channel, but one gcell edge at the region's lower edge went over
(overflow 1 in the combiner region). The east strip shrank to 126 um. We kept the
120 um channel of place-05, which gives zero in the region.

========================= ============ ============
Figure                    place-05     place-06
========================= ============ ============
WNS / TNS, slow (ns)      +0.84 / 0    +0.79 / 0
Overflow, combiner region 0            1
Overflow, total           145          70
========================= ============ ============
