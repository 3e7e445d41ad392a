levels-01: burst levels against the CFAR entry metric
=====================================================

The CFAR entry metric was ``m10 = sat_u10((M + 4) >> 3)``, which saturates from
``M = 8,180``, a quarter of the drift sum's range. A strong burst reached 1023 with two or
three of its eight segments in the window, every later row of the burst tied at 1023, and
clustering kept the earliest of them. The report came 13 to 53 rows before the row that
holds the whole preamble, and often on a track that leaves the carrier. The RTL and the
reference model computed the same formula, so the model comparison could not show it.

Commit 71f3b5d changed the metric to ``m10 = sat_u10((M + 16) >> 5)`` in the RTL, the model
and the specification. This run adds a testbench run that judges each report against the
burst itself and shows the change.

The test
--------

``test=levels`` keeps every register at its reset value, holds ``m_axis_tready`` high and
offers a sample in every slot from reset. Every sample carries zero-mean noise of 30 LSB
rms per component, rounded half up to 12 bits. Each burst is a phase-continuous carrier of
64 rows from the first sample of row ``S``, and six slots of 136 rows each hold:

* a carrier at the centre of subband 30 without drift, at A = 80, 160, 250, 400 and 1000;
* one staircase burst per slot whose path stays 20 subbands from subband 30, because a
  carrier spreads seven subbands through the drift tracks and the CFAR reference reaches
  twelve further;
* in the last slot, two staircase bursts at rates +1.000 and -0.217 in mid-band.

The whole preamble is in the combiner's window at row ``P = S + 65``: frame ``n``'s filter is
centred on sample ``64n - 64.5`` and its sum of eight products on ``64(n - 5) - 0.5``, the
centre of the last segment for ``n = S + 65``. Each burst must give exactly one report, at a
row from ``P - 7`` to ``P + 1`` (``P - 1`` to ``P + 1`` for a carrier at a subband centre up to
A = 250), in a subband within one of the carrier's last segment, and on a track whose path
stays within 1.5 subbands of the carrier at every lag. The model comparison runs as in
every other run.

Before and after
----------------

The old formula was run on commit bd75e1f with this testbench,
``signoff run signoff/bdet.toml --only design,bench``. The levels run fails with 21 errors,
all from the burst checks, and the model comparison agrees:

.. code-block:: text

   BENCH FAIL: test=levels edge=235989 burst 2 (A 160, drift 0.000, row 236, last segment at subband 30.00): report row 280, expected 300 to 302 (P = 301)
   BENCH FAIL: test=levels edge=235989 burst 3 (A 300, drift -0.826, row 236, last segment at subband 51.00): track 1 (rate -0.913) from subband 56 is 5.87 subbands from the carrier at lag 5, expected within 1.5
   BENCH FAIL: test=levels edge=235989 burst 10 (A 300, drift 1.000, row 780, last segment at subband 20.00): report subband 14, expected within 1 of 20.00
   BENCH FAIL: test=levels 21 errors

At 6 lanes (24 tracks), seed 1:

===== ====== ===== ======== ====================== ======================
burst A      rate  subband  before: row - P,       after: row - P,
                   (last)   subband, track, metric subband, track, metric
===== ====== ===== ======== ====================== ======================
0     80     0     30       0, 30, 11, 373         -1, 30, 11, 93
1     250    0.217 57       -35, 56, 14, 1023      0, 57, 14, 698
2     160    0     30       -21, 30, 11, 1023      0, 30, 11, 380
3     300    -0.826 51      -48, 56, 1, 1023       0, 51, 2, 907
4     250    0     30       -46, 30, 11, 1023      0, 30, 11, 925
5     350    0     53.5     -29, 53, 10, 1023      0, 54, 13, 477
6     400    0     30       -52, 30, 10, 1023      -4, 30, 11, 1023
7     400    0.565 55       -52, 51, 10, 1023      0, 55, 18, 1020
8     1000   0     30       -53, 30, 6, 1023       -5, 30, 11, 1023
9     450    -0.478 51      -51, 54, 6, 1023       0, 51, 6, 1019
10    300    1.000 20       -49, 14, 18, 1023      -1, 20, 23, 1023
11    400    -0.217 44      -45, 45, 7, 1023       0, 44, 9, 985
===== ====== ===== ======== ====================== ======================

With the new formula every burst gives one report, and the run passes in 2.1 s of
Verilator. The carriers at subband 30 from A = 400 up still come 4 to 5 rows early at
metric 1023. From about A = 300 the 12-bit partial magnitudes saturate at 4095, so ``M``
is flat at 32,760 over several rows around the peak, and clustering keeps the first of
equal metrics. That is a property of the partial magnitudes and stays.

Two runs stopped reaching their condition with the new units, and their stimulus was
changed:

* ``test=bist`` wrote MIN_METRIC 500 for a burst of A = 110, whose metric is now about a
  quarter of what it was, so no report waited before the session. It now writes 125,
  which asks for the same drift sum as 500 did before.
* ``test=backpressure`` ran at a CFAR scale of 1.0. The noise metrics are now four times
  coarser, so many more cells tie with the reference and merge into fewer clusters, and
  the 20 reports of the run never filled the FIFO. At a scale of 1.125 (``0x12``) it
  offers 42 reports and drops 3.

``signoff run signoff/bdet.toml --only lock,design,bench,coverage,mutants --out
build/signoff/function -j 4`` passes on commit 51cd8aa with all 12 runs. Coverage is 94.4% of
lines and 95.5% of branches. Mutants: 30 of 30 caught, and 19 of 20 in control logic with
mutant 93 set aside by rule. The bench alone catches 28 of 30 and 18 of 20, the others
falling to the clock gate bench. The one survivor is the row span without its reset
(``u_cluster.g_entry[0].row_span is never reset``), as in run mutants-02.

Not checked
-----------

* Only 6 lanes and seed 1 in sign-off; seeds 2 to 4 were run by hand and pass. Other lane
  counts were not run.
* A rate +1 burst ending at subband 57, tried in place of burst 1, gave a second report 117
  rows after its start (subband 54, track 6, metric 106), so exactly one report per burst
  is not shown near the band edge at the largest rates.
* The four-state simulator and the netlist benches were not run with the new test.
