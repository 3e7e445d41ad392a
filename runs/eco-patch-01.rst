eco-patch-01: metal-only patch of the fifo_full_seen trial
===========================================================

The trial change adds a sticky FIFO-full bit (``u_counters.fifo_full_seen``) read at
address 0x38 bit 0. Its RTL was synthesized with release 1.5's script (``make -f Makefile
-f tools/metal_eco.mk build/metal_eco/synth/bdet.v``, byte-equal to the trial netlist), and
``flow/patch.py derive`` compared it with release 1.5's final netlist on 32,768 random
patterns, with scan_en and test_mode at 0.

.. code-block:: text

   patch: 11582 points in the release, 11583 in the changed netlist
   patch: changed register:u_registers.s_axil_rdata[0]$_DFFE_PP0P_ (old function with a cube)
   patch: new register:u_counters.fifo_full_seen$_DFFE_PP0P_
   patch: 6 gates, 1 flops, 9 inputs, 1 outputs
   verify: 11583 points compared on 32768 patterns (seed 2)
   verify: PASSED

No other register, clock gate enable, SRAM input or output changed. The scan outputs are
not compared, because they carry the chains' last flops in the release and are tied low
in the RTL.

The first derivation took the whole fan-in cone of ``s_axil_rdata[0]`` back to nets of the
release. Synthesis builds the read multiplexer differently each time, so only its leaves
matched, and the patch held the multiplexer again. The new function differs from the
old one only where the old one is 0, so it is now written as the old D net OR one cube of
the cone's nets. The cube is chosen on the patterns where the two differ. At 4,096
patterns only one differed, the cube fitted it with unrelated nets, and it failed on new
patterns (1 of 4,096). At 32,768 patterns 14 differ, and the cube names the new flop, the
read enable and the address decode, and passes. Derive now takes a cube only where at
least 8 patterns differ, checks its own patch on a second seed, and falls back to whole
cones if that fails.

=============================== ============ ======================
Figure                          whole cone   old function and cube
=============================== ============ ======================
Patch gates (before mapping)    16           6
Mapped cells besides the flop   19           5
Patch inputs, clock and reset   29           9
=============================== ============ ======================

The mapped patch uses 2 sg13g2_a21oi_1, 2 sg13g2_inv_1, 1 sg13g2_nor4_1 and one
sg13g2_dfrbp_1. ``assign`` put them on the stand-in spare list
(``tests/cases/spares_trial.txt``) at 12 to 64 um from the logic they join, 205 um in
all, with the flop on a spare of the clk domain. OpenROAD read release 1.5's DEF, placed
the stand-in spares with their inputs on a tie-low net and their flops on a chain, ran the
reconnection script, and wrote a netlist that ``verify --netlist`` passes. That check
fails without the ``s_axil_rdata[0]`` reconnection (16 of 32,768 patterns), and ``verify``
fails with any one of the five mapped gates bypassed (``make metal-patch-broken``).

Copies of the trial netlist with an output port inverted, a clock gate's enable, an SRAM
data bit and the new flop's clock changed went through the same steps and passed. The
real spare list, spares in the DEF, routing and timing of the patched layout were not run.
