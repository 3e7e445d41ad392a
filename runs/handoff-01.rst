handoff-01: hand-off views and their checks on route-01
=======================================================

This run takes the signed-off layout of route-01 (sign-off record signoff-02) through
``make views`` and ``make handoff`` at 4 threads. The views took 35 seconds (nine short
sessions) and the checks with their bad inputs under a minute.

Before this run ``make views`` wrote the abstract and the three timing models, but nothing
checked them, each corner's model saw the nominal wire capacitance, and the constraints
that it copied sourced sign-off's port-budget procedures. We changed three things.

- **One folder.** ``build/handoff/`` now holds the abstract, the timing models, both
  netlists, the SPEF of each corner, the stand-alone constraints of each mode and corner
  and the GDS. The wire capacitance is scaled by 1.12 at slow and 0.88 at fast, as
  sign-off scales it. The writer's stamp is taken off the abstract and the models, so the
  committed copies change only with their content. Two builds gave identical files.
- **Stand-alone constraints.** The reference pins of those procedures become numbers: the mean clock
  arrival at the registers, late for the launch of inputs and the hold of outputs and
  early otherwise. A first version used the plain mean and read up to 0.12 ns more slack
  at the inputs than the block's constraints, because a reference pin is derated like
  any clock pin. With early and late means the inputs agree within 1 ps. The outputs read
  up to 0.15 ns less slack, because a number earns no credit for the clock path that the
  output register shares with the reference register.
- **Checks.** The abstract check and the boundary check described in the integration
  notes, each with a bad input in ``tests/cases/``. The boundary check first read up to
  0.17 ns more slack on the outputs than the netlist did. The models hold their arcs
  without on-chip variation (3.27 ns from ``clk`` to ``bist_dout[18]`` at slow, against
  3.43 ns derated on the netlist), so the check now derates them by 5% as the chip's
  timer would. A first version also passed ports with no arc, since the timer's ``Inf``
  reads as a number. Such ports now fail unless the interface specification says that
  they carry nothing.

.. code-block:: text

   ports: 440 signal pins and VDD, VSS in the abstract, both netlists and the Liberty views at slow, typ, fast
   ABSTRACT CHECK PASSED
   the abstract check rejected the bad abstract, as it should
   BOUNDARY CHECK PASSED at slow
   BOUNDARY CHECK PASSED at typ
   BOUNDARY CHECK PASSED at fast
   FAIL m_axis_tvalid misses setup by 1.569 ns at slow
   the boundary check rejected the bad view, as it should
   PASS  rebuilt      4 of 4 items passed, 2 s

================================================= ===================== ======================
Figure                                            before (make views)   handoff-01
================================================= ===================== ======================
Wire capacitance, slow and fast                   nominal               x1.12, x0.88
``clk`` to ``m_axis_tvalid``, slow, first entry   2.512 ns              2.591 ns
``clk`` to ``m_axis_tvalid``, fast, first entry   1.072 ns              1.039 ns
Hand-off SDC                                      sources procedures    stand-alone, 6 files
Model against netlist, worst port difference      not measured          14, 11, 9 ps
Worst port setup slack from the views             not measured          +0.724 ns (slow)
Worst port hold slack from the views              not measured          +0.076 ns (fast)
================================================= ===================== ======================

The model against netlist row compares the boundary check with the netlist timed on the
same SPEF with the stand-alone constraints, at slow, typical and fast. The worst setup
slack is on ``m_axis_tready`` and the worst hold slack on ``bist_sel[1]``.

Not covered: the views rest on the router's extraction, and sign-off's own extraction
puts the mean clock arrival 3 to 9% later (``clk`` 2.131 against 2.063 ns at slow,
0.912 against 0.835 ns at fast), so the views were not compared with sign-off's
parasitics. The shift mode has constraints but no timing model. The netlist with
supplies was not run through LVS. The GDS was looked at once with KLayout and holds no
shape on TopMetal2 or TopVia2, but no make target checks the GDS itself. Sign-off ran
only its ``rebuilt`` check on the new views (``--only rebuilt``), and no chip team has
integrated the abstract yet.
