handoff-03: views on sign-off's parasitics, shift-mode models
=============================================================

The layout is route-04, unchanged. Only the view writer changed (commits f9fbfab and
003d75a). We ran ``make views THREADS=4`` (1 min 41 s), ``make copy-views``, and then
``make check-parasitics check-parasitics-bad check-abstract check-abstract-bad
check-boundary check-boundary-bad`` against the sign-off folder of signoff-04.

Cause
-----

Up to handoff-02 the views' SPEF came from the router's extraction of the layout database.
The database holds the platform's RC settings, which the flow loads for its estimates, and
those give the cut layers a tenth of the kit's resistance (Via1 to Via4 at 2 ohms against
20, TopVia1 0.4 against 4, TopVia2 0.22 against 2.2). The extractor takes the cut
resistance from the database, so every via was ten times too cheap. Net resistance came out
a median 18% of sign-off's (``clk`` 97 against 368 ohms, ``clknet_1_0__f_clk`` 1,157 against
2,714 ohms at fast), and the clocks arrived 5 to 15% early in the timing models.

Giving the router's extractor the kit's cut resistances brought resistance to a median
0.995 of sign-off's with 91% of nets within 1%, but its capacitance stayed a median 5%
above sign-off's with only 13% of nets within 1%, whatever the coupling and context
settings. Sign-off extracts with OpenROAD's extractor on the DEF and the kit's LEFs
(section ``parasitics`` of its run folder), so the views now do the same
(``flow/extract.tcl``) and scale the capacitance per corner as before. The trials are in
the tool log excerpts (``tools/logs``).

Results
-------

.. code-block:: text

   PARASITICS slow: 50367 nets of sign-off, 50367 in the views (0 only there, 0 missing); worst R 0.000%, worst C 0.000%; over 1%: R 0, C 0
   PARASITICS typ: 50367 nets of sign-off, 50367 in the views (0 only there, 0 missing); worst R 0.000%, worst C 0.000%; over 1%: R 0, C 0
   PARASITICS fast: 50367 nets of sign-off, 50367 in the views (0 only there, 0 missing); worst R 0.000%, worst C 0.000%; over 1%: R 0, C 0
   ARRIVAL func slow clk: views 1.6937 ns, sign-off 1.6992 ns, difference -5.5 ps
   ARRIVAL func fast clk: views 0.7631 ns, sign-off 0.7648 ns, difference -1.7 ps
   PARASITICS CHECK PASSED
   FAIL slow: net clk total R 91.8916 against sign-off's 367.566
   FAIL slow: net clknet_1_0__f_clk total C 0.305805 against sign-off's 0.299809
   the parasitics check rejected the bad SPEF, as it should
   BOUNDARY CHECK PASSED in func mode at slow, typ, fast
   BOUNDARY CHECK PASSED in shift mode at slow, typ, fast
   ABSTRACT CHECK PASSED

======================================== ==================== ====================
Figure                                   handoff-02           handoff-03
======================================== ==================== ====================
``clk`` mean arrival, slow / typ / fast  1.619 / 1.016 / 0.666 1.694 / 1.109 / 0.763
``axil_clk`` mean arrival, slow / fast   1.728 / 0.706        1.738 / 0.720
Sign-off's ``clk`` mean, slow / fast     1.699 / 0.765        1.699 / 0.765
Worst port setup slack (slow)            +0.760 ns            +0.777 ns
Worst port hold slack (fast)             +0.066 ns            +0.043 ns
Timing models                            functional           functional and shift
======================================== ==================== ====================

The remaining 1.7 to 5.5 ps between the views' mean arrival and sign-off's is the timer,
since the parasitics are equal. The worst port hold slack fell by 23 ps on
``m_axis_tdata[37]`` at fast, because the later clock is now in the model. It stays
positive at every port and corner.

The shift-mode models are written from the shift constraints with ``scan_en`` free and
``test_mode`` held high, so ``scan_in``, ``scan_out`` and ``scan_en`` have arcs. The
boundary check times them at 50 MHz: worst ``scan_in`` hold +0.071 ns and ``scan_en``
hold +0.077 ns at fast, setup over 13 ns everywhere. The abstract check now also compares
the shift models' pins with the abstract and the netlists. The abstract declares ``clk``
and ``axil_clk`` with ``USE CLOCK``, and nothing else in it changed.

Not checked here: the models were not timed against the netlist on the new SPEF (handoff-02
did so on the router's extraction). The flow's own stages (routing, fill, ECO) still
extract with the platform's cut resistances for their reports and the ECO's repair, so
their slack figures are optimistic against sign-off's. Sign-off judges the layout on its
own extraction.
