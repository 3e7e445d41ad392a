signoff-05: make signoff from a clean clone
===========================================

A clean clone of ec9cc7b, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_JOBS=12``. It rebuilt synthesis, the floorplan with its grid, placement, the
clock trees, routing, fill, the ECO, the GDS, the hand-off views and the picture, then ran
the whole sign-off and our own checks, in 27 minutes (side by side with the release run
and a CI run on the same machine).

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bdet: 31 passed; not applicable: frozen, levels, faults
   PASS: 8601 flops on 8 chains
   PASS: scan shift, 8 chains flushed with zeros, ones, alternating and random bits
   the scan check failed on the broken chain 3, as it should
   PASS: reset state, no control output unknown after reset
   the reset check failed on the unreset flop, as it should
   ABSTRACT CHECK PASSED
   the abstract check rejected the bad abstract, as it should
   BOUNDARY CHECK PASSED at slow
   BOUNDARY CHECK PASSED at typ
   BOUNDARY CHECK PASSED at fast
   the boundary check rejected the bad view, as it should

Every figure equals signoff-04's to the last digit (setup +0.8805 ns, hold +0.10665 ns,
76.66 mW, 919,605 um2 of cells, 3,010,612 um2 of die), the record check passes, and the
rebuilt views equal the committed ones in ``views/``. The kit's extra DRC rules and its
density rules were not part of this run (they ran on the same GDS in run decks-02).
