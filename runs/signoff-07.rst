signoff-07: make signoff and make handoff from a clean clone of release 1.1
===========================================================================

A clean clone of 0518725, with an empty build folder and the project's specification
folder beside it, ran ``make signoff THREADS=4 SIGNOFF_JOBS=6`` and then ``make handoff
THREADS=4``. It rebuilt synthesis, the floorplan with its grid, placement, the clock
trees, routing, fill, the ECO, the GDS, the views with their extraction and the picture,
ran the whole sign-off, then our own checks, and the view checks again, in 39 minutes
(side by side with the release run release-02 and a CI run on the same machine).

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   the scan check failed on the broken chain 3, as it should
   PASS: reset state, no control output unknown after reset
   the reset check failed on the unreset flop, as it should
   ABSTRACT CHECK PASSED
   the abstract check rejected the bad abstract, as it should
   BOUNDARY CHECK PASSED in func mode at slow, typ, fast
   BOUNDARY CHECK PASSED in shift mode at slow, typ, fast
   the boundary check rejected the bad view, as it should
   TRIAL PASSED
   ARRIVAL func slow clk: views 1.6937 ns, sign-off 1.6992 ns, difference -5.5 ps
   PARASITICS CHECK PASSED
   the parasitics check rejected the bad SPEF, as it should
   make signoff rc=0
   make handoff rc=0

Every figure equals signoff-06's and the README's to the last digit (setup +0.8805 ns
func and +1.2616 ns shift at slow, hold +0.10665 ns, IR drop 0.104%, 76.66 mW, 49,736
placed cells, 3,010,612 um2 of die), and the record check passes. The abstract and the six
timing models rebuilt equal the committed ones in ``views/`` byte for byte, and the
boundary check gives the port slacks of the integration notes (worst setup +0.777 ns at
slow, worst hold +0.043 ns at fast). The final DEF is identical to that of the working
build, and its GDS differs only in the date fields of the library and structure headers
(383 records). The RTL check left 233 compare points to random cycles, as in signoff-06.
The kit's extra DRC rules and its density rules were not part of this run (decks-02), and
the fill timing (fill-01) and internal paths (signoff-06) were not rerun.
