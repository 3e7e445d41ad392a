fill-01: the timing cost of metal fill over route-04
====================================================

The block is delivered unfilled, and the chip's fill must cover it (specification, section
Floorplan). Sign-off timed the layout without fill, so the coupling of the fill to the
block's wires was never measured. We put metal fill on Metal1 to TopMetal1 over a copy of
the route-04 layout (the layout of sign-off record signoff-04), extracted it as sign-off
extracts, and timed both modes at slow and fast with sign-off's constraints, Liberty files
and derates. TopMetal2 stays empty because it is the chip's layer.

Method
------

``flow/fill_timing.tcl`` runs in three steps, chosen by ``FILL_STEP``:

* ``fill`` reads the LEFs that sign-off reads and the DEF of route-04, runs
  ``density_fill`` over the whole die and writes three layouts through the same DEF
  writer. They are unfilled, floating (fill objects) and grounded (the same rectangles as
  FILLWIRE shapes of VSS).
* ``extract`` runs OpenROAD's extractor with the kit's rules file at model index 0 and the
  LEF's cut resistances, and writes one SPEF per corner with sign-off's capacitance scale
  in C_UNIT (1.12 slow, 0.88 fast).
* ``time`` reads sign-off's Liberty files and the corner's SPEF, applies
  ``constraints/bdet.sdc`` in the mode given by ``SIGNOFF_MODE``, and writes the worst
  slack, TNS, every endpoint's slack and the slew, load and fanout limits.

``flow/fill_compare.py`` compares two extractions net by net and two runs endpoint by
endpoint. ``flow/fill_gds.py`` adds the fill to a copy of the block's GDS for the kit's
density deck. The fill step ran in the router for the platform's rules and in OpenROAD for
the kit's shapes below. OpenROAD did the extraction and timing as in sign-off, because the
router's extractor differs from sign-off's (run handoff-03).
Each step ran in a session of its own at one thread, with its outputs in ``build/fill``.

Our unfilled extraction equals sign-off's SPEF at both corners, line for line except the
date, and the unfilled timing reproduces sign-off's figures exactly (setup +0.880500 ns
func and +1.261563 ns shift at slow, hold +0.106652 ns at fast). The endpoint counts are
sign-off's too (27,648 setup endpoints in func mode).

The extractor does not see fill objects. The floating layout gave 429,961 extracted wires
as the unfilled one did, and its SPEF is identical to the unfilled SPEF (0 of 50,367 nets
changed). Written as VSS wires, the fill is extracted (611,054 wires). All figures below
are therefore for grounded fill. This is the pessimistic case, because floating fill adds
less capacitance than grounded fill does.

Fill rules
----------

The platform's fill rules were used as they are. Every shape and spacing lies within the
kit's rules, with one difference on TopMetal1:

=============================== ======================= ===================================
Rule                            Platform's fill rules   Kit's DRC rules
=============================== ======================= ===================================
Metal1 to Metal5 fill shape     2 x 5 um                width 1 to 5 um (M1Fil.a1, MFil.a2)
Metal1 to Metal5, fill to fill  1.2 um                  at least 0.42 um (MFil.b)
Metal1 to Metal5, fill to metal 1.0 um                  at least 0.42 um (MFil.c)
TopMetal1 fill shape            10 x 5 um               width 5 to 10 um (TM1Fil.a, a1)
TopMetal1, fill to fill         3.0 um                  at least 3.0 um (TM1Fil.b)
TopMetal1, fill to TopMetal1    4.9 um                  at least 3.0 um (TM1Fil.c)
Density                         no target               35% to 60% global (TopMetal1 25% to
                                                        70%), 25% to 75% in 800 um windows
Activ and GatPoly               no rule                 Activ at least 35% (AFil.g)
=============================== ======================= ===================================

The 4.9 um on TopMetal1 is the kit's spacing to TRANS (TM1Fil.d), applied to every
TopMetal1 shape. To bound a denser fill we also ran the shapes and spacings of the kit's
own KLayout fill macros (``flow/fill_rules.py``): squares of 3.5 and 1 um on Metal1 and
Metal2 and of 4 and 1 um on Metal3 to Metal5, 0.42 um from metal, and 5 x 10 um on
TopMetal1 at 3.05 um.

Results
-------

Capacitance per net, against the unfilled extraction (wire capacitance before the corner
scale):

================================ ================= =================
Figure                           platform rules    kit macro shapes
================================ ================= =================
Total capacitance                +4.76%            +5.30%
Median net                       +2.0%             +2.7%
90th, 99th percentile            +8.4%, +19.2%     +8.8%, +19.6%
Largest                          +62.5%            +52.7%
================================ ================= =================

Worst slack (ns) and its change (ps), grounded fill. TNS is 0 in every case.

====== ====== ===== ========== ==================== ====================
Mode   Corner Check Unfilled   Platform rules       Kit macro shapes
====== ====== ===== ========== ==================== ====================
func   slow   setup +0.881     +0.854 (-26.9)       +0.852 (-28.2)
func   slow   hold  +0.341     +0.317 (-23.7)       +0.315 (-26.2)
func   fast   setup +2.589     +2.582 (-6.8)        +2.580 (-9.0)
func   fast   hold  +0.107     +0.104 (-2.8)        +0.104 (-2.6)
shift  slow   setup +1.262     +1.152 (-109.7)      +1.132 (-129.2)
shift  slow   hold  +0.341     +0.317 (-23.7)       +0.315 (-26.2)
shift  fast   setup +3.439     +3.373 (-65.5)       +3.364 (-74.9)
shift  fast   hold  +0.107     +0.104 (-2.8)        +0.104 (-2.6)
====== ====== ===== ========== ==================== ====================

The worst setup and hold endpoints stay the same, except hold at fast, where
``u_combiner.g_lane[0].u_lane.pair_sum[1][9]`` (scan data pin) becomes the worst at +0.104 ns.
OpenROAD's own ``density_fill`` with the same rules placed 9% fewer shapes, and its
changes were within 6 ps of the router's, except shift setup at slow (-98.8 ps against
-109.7 ps).

Every slew, load and fanout limit is still met. The smallest margin is the load on
``A_DOUT[42]`` of ``u_combiner.u_store.g_macro[3]`` at slow, 61.0 fF against 64 fF
unfilled and 62.9 fF with fill. The worst slew, on ``A_BIST_BM[15]`` of the same SRAM, goes
from 0.372 to 0.391 ns against 0.595 ns.

Causes
------

* The clock trees carry more capacitance, so the clocks arrive later. The leaf that clocks
  ``u_control.q2`` arrives 67 ps later at slow. Where both ends of a path see the tree this
  mostly cancels, which is why the func setup and every hold slack move by 3 to 28 ps.
* The shift-mode worst path runs from ``u_control.q2`` to ``A_BIST_EN`` of every SRAM under
  the 5 ns maximum delay, which has no capture clock. The later launch counts in full and
  the data path adds 43 ps of its own, so this path loses 110 ps at slow.
* The largest change on any endpoint is the BIST address into the 64x64 SRAM
  (``u_bist.address[2]`` to ``A_BIST_ADDR[2]``), a chain of drive-1 inverters on long
  nets, which loses 420 ps at slow and keeps +1.69 ns.

The margins hold in both modes at both corners, even with grounded fill placed at the
kit's minimum spacing from metal.

Density
-------

Global density over the die from the kit's density deck (``run_drc.py --density_only``),
with the number of 800 x 800 um windows under 25%:

========= ============== ============== ================ =========
Layer     Unfilled       Platform rules Kit macro shapes Minimum
========= ============== ============== ================ =========
Metal1    26.2% (3)      26.8% (3)      29.3% (0)        35%
Metal2    12.7% (15)     20.5% (15)     23.3% (14)       35%
Metal3    17.8% (15)     25.0% (10)     24.3% (13)       35%
Metal4    13.4% (15)     29.4% (1)      27.1% (5)        35%
Metal5    9.2% (15)      31.8% (0)      26.9% (4)        35%
TopMetal1 5.7%           35.2%          45.0%            25%
========= ============== ============== ================ =========

We measured the unfilled GDS again with the same deck, and its figures are those of run
decks-02. Neither fill reaches the 35% minimum on Metal1 to Metal5, and both leave 800 um
windows under the 25% minimum (MxFil.h), because the block's own wiring leaves too little
room at these spacings. Even the kit's fill shapes at the kit's 0.42 um from metal leave
14 of the 15 Metal2 windows and 13 Metal3 windows under 25%. The chip's fill therefore
cannot bring the block's area to the kit's window minimum on Metal2 to Metal5, and the
chip's density check will flag those windows unless the chip takes a waiver for the
block or the block is laid out again with room for fill. A fill that came nearer the
minimum would also cost more timing than measured here. TopMetal1 passes with either fill.

Not checked
-----------

* Floating fill, which is what the chip will draw, since the extractor cannot see it.
* The chip's own fill, rules and density targets, fill from neighbouring blocks, and any
  TopMetal2 over the block.
* DRC and LVS of the filled layout. Activ and GatPoly fill were not placed (AFil.g still
  fails at 32.1%).
* Fill over the SRAMs on Metal5 and TopMetal1 couples to wiring inside them, which their
  Liberty files do not model.
* The typical corner, and crosstalk, which sign-off does not time either.
* The figures come from our own timing script, not from the sign-off command.
