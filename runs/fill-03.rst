fill-03: the block's fill bounded from both sides, timing and power
====================================================================

The GDS of release 1.2 holds floating fill, which sign-off's extractor does not see, so
sign-off times the layout without it. Run fill-02 timed the fill as grounded metal on every
path. That bounds setup, but not hold: a floating shape adds to each net between nothing
and its grounded capacitance, and grounded fill on both sides of a hold check slows the
capture clock together with the launch. fill-02's +0.093 ns at fast is therefore neither
bound, and no run had timed the mix of a fast launch beside a capture clock that the fill
slows.

``make fill-timing`` now times a third, bounded layout beside the unfilled and grounded
ones. Its timing step reads the unfilled extraction with ``read_spef -min`` and the
grounded one with ``read_spef -max``, both scaled for the corner as sign-off scales them,
so that early paths run without fill and late paths with grounded fill. The summary check
holds every worst slack of the bounded layout to zero in func and shift mode at slow and
fast. The layout is that of signoff-08 with the fill of fill-02 (466,799 rectangles in its
shape list), at commit c109e5e.

Results
-------

.. code-block:: text

   func fast_1p32V_m40C hold, unfilled -> bounded
   endpoints 27631  worst 0.1056 -> 0.0528 ns
     worst after  u_combiner.g_lane[1].u_lane.pair_sum[1][8]$_DFF_PP0_/SCD    0.1056 ->   0.0528    -52.7 ps
     u_counters.clear_request$_DFF_PP0_/D                                     0.2062 ->   0.1294    -76.8 ps
   func slow_1p08V_125C setup, unfilled -> bounded
   endpoints 27648  worst 0.8223 -> 0.3386 ns
     worst after  u_bist.bist_dout[47]$_DFF_PP0_/D                            0.9359 ->   0.3386   -597.3 ps
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero

Worst slack in ns. The unfilled and grounded figures repeat fill-02 to the last digit, and
the unfilled ones equal the sign-off run on the same layout (setup +0.822 ns, hold
+0.106 ns).

====== ====== ====== ======== ======== ======== ===================
Mode   Corner Check  Unfilled Grounded Bounded  Bounded - unfilled
====== ====== ====== ======== ======== ======== ===================
func   slow   setup  +0.822   +0.383   +0.339   -484 ps
func   slow   hold   +0.291   +0.297   +0.162   -129 ps
func   fast   setup  +2.611   +2.548   +2.506   -105 ps
func   fast   hold   +0.106   +0.093   +0.053   -53 ps
shift  slow   setup  +1.151   +0.814   +0.814   -336 ps
shift  slow   hold   +0.291   +0.297   +0.162   -129 ps
shift  fast   setup  +3.414   +3.276   +3.276   -138 ps
shift  fast   hold   +0.106   +0.093   +0.053   -53 ps
====== ====== ====== ======== ======== ======== ===================

Setup loses 44 ps more in the bounded run than with grounded fill alone, because the
capture clock now takes its early arrival without fill. Hold loses 53 ps at fast on the
same endpoint as without fill, a scan input of the combiner, and 129 ps at slow on the
memory-test mask register ``u_bist.mask[29]``. The largest hold losses at fast, up to
77 ps, are on paths into the counters and the report FIFO, which keep at least 0.09 ns.
Every slack stays positive.
``make fill-timing-bad`` gives the summary check bounded summaries with a setup miss and a
lost figure, and it names both. The whole target took 3 min 42 s at 4 threads.

Power with fill
---------------

``make fill-power`` (commit 6e3c3e3) reads the sign-off run's workload activity of every
pin, the typical Liberty and the fill timing's extractions without fill and with grounded
fill, both at the typical scale. The timer drops the activity of the SRAM outputs, whose
Liberty arc from ``A_CLK`` is clocked, and of the 1,107 pins behind them (1,523 pins
without activity, total 76.77 mW), so the script reads run-time copies of the SRAM Liberty
with that arc combinational. It reads no clocks, which would pass through those arcs and
replace the workload's activity with the clock's (78.18 mW when tried). With every pin on
the workload's activity, the unfilled figure equals sign-off's:

.. code-block:: text

   layout       internal  switching    leakage      total  (mW, typical)
   unfilled       60.130     16.701      0.013     76.843
   grounded       60.095     17.966      0.013     78.073
   sign-off                                        76.843  unfilled +0.3 uW (+0.000%)
   grounded fill adds +1.230 mW (+1.60%), switching +1.265 mW
   FILL POWER PASSED

Grounded fill adds 1.27 mW of switching power and takes 0.04 mW of internal power, since
the edges it slows cost less inside the cells. ``make fill-power-bad`` gives the check an
unfilled report 2% high and a grounded report without its total, and it names both.

Not checked
-----------

* Floating fill was still not extracted. The bounds stand in ``signoff/pending``.
* The power has no glitches, as in sign-off, and the grounded figure is an upper bound
  of the switching power only.
* The fill is the current one of fill-02. A redesigned fill will need this run again.
