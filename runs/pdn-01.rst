pdn-01: Metal5 straps over the standard-cell rows (not taken)
=============================================================

The specification puts the grid on Metal5 and TopMetal1. The grid of place-07
has Metal5 straps only across the SRAMs; over the rows, Metal1 rails reach the TopMetal1
straps through via stacks. This trial added horizontal Metal5 straps over the rows, 1.8 um
wide at a 75.6 um pitch (20 rows), each centred on a Metal1 rail of its own net (VDD on
the rail at 18.9 um above the core's edge, VSS nine rows higher), connected to TopMetal1
only, so that no via stack of one net passes through a strap of the other.

The grid generator stopped at the floorplan with 52 warnings of a remaining channel on
Metal1, one around every Metal5 strap, and the error that it could not repair them (log
excerpt in ``tools/logs/pdn-01.txt``).

Each channel is the band of rails around one strap whose stacks to TopMetal1 the
generator takes as blocked by the strap. Connecting Metal1 to Metal5 directly would put a
via stack along the whole length of each overlapping rail and close Metal2 to Metal4 there
for signals. We kept the grid of place-07, whose static drop is 0.30% in signoff-02, and
list the missing core straps as a departure in the README.

========================= ============== ==============
Figure                    place-07       pdn-01
========================= ============== ==============
Metal5 straps over rows   none           52
Grid generator            passes         stops
check_power_grid          passes         not reached
========================= ============== ==============
