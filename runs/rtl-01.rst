rtl-01: the RTL check without the retimed entry
===============================================

Sign-off's RTL check compares the final netlist with the RTL register by register. In
signoff-01 it found 40 registers of the cluster table whose next states seemed to differ,
and signoff-02 passed only because the whole cluster module was listed under
``[[retimed]]``, which moves the fan-in of its registers from proof to random runs. That
entry gave invariants from reset as the cause, which nothing in the module or in the
synthesis log supports.

We ran ``signoff run --only rtl`` on the route-01 netlist with the entry removed. The same
40 registers failed, and they are exactly those that read the two single-bit arrays of the
module (``reg entry_open [0:7]`` and ``reg entry_added [0:7]``): the open, joined, free,
touched and closed flags of the eight entries. The netlist's logic for them is right; the
free flag of entry 0, for example, loads the inverse of open flag 0 when stage 1 is high,
as the RTL says. No register that reads only multi-bit arrays or vectors failed. We take
the cause to be the pairing of a single-bit array's bits with the netlist's, which the
check reads in the other order; we did not trace it inside the check.

The two arrays are now 8-bit vectors. Synthesis writes the same netlist byte for byte (the
floorplan and placement stages saw no change of their input), and the check passes with
the entry removed.

================================ ========================== ==========================
Figure                           before (entry removed)     after (vectors)
================================ ========================== ==========================
registers that differ            40 of 8,614                0
rtl check                        FAIL, 5 of 6 items         PASS, 7 of 7 items
points left to random cycles     235 undecided, 40 differ   235
================================ ========================== ==========================

The 235 points that still rest on 20,000 random cycles are the outputs of multipliers and
wide sums that synthesis restructured: the CFAR level, products and column sums, the
channelizer and twiddle products and the correlator's product. The check's proof does not
close them. The equivalence check of the placed netlist against the RTL (``make
equivalence``, in CI) proves every register, these included, and sign-off's own equivalence
check proves the final netlist equal to the synthesized one.

The number of points left to random cycles varies from run to run on the same netlist,
with what the check's solver settles within its budget: 235 in this run, 114 in
signoff-04, and 233 in release-01 and signoff-06.
