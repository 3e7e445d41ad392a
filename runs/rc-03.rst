rc-03: each routed stage against sign-off's timing of its own layout
====================================================================

``make rc-compare`` held the route and ECO stages' own figures to the sign-off run's, which
times the ECO stage's layout. On release 1.5 the route stage's worst setup at slow lay
83.3 ps under sign-off's (run signoff-17). The route stage's layout is not the one that
sign-off timed: the ECO stage then repairs functional setup up to a 1.0 ns margin, so the
miss measured the ECO and not the flow's extraction.

Change
------

Each routed stage (route, final and ECO) is now held to sign-off's timing of that
stage's own DEF. The ECO stage's DEF is the one that sign-off judges, so it keeps the
sign-off run (``SIGNOFF_DIR``). For the route and final stages ``make rc-compare`` writes
a copy of ``signoff/bdet.toml`` that names the stage's DEF and runs ``signoff run COPY
--only timing --out build/rc_compare/STAGE``, each stage into a folder of its own.
``flow/rc_compare.py`` takes the stages as ``--stage STAGE=RUN`` and fails a stage whose
run names another DEF than the stage's, by the hash that sign-off's report gives for its
input.

``make rc-compare-bad`` still feeds reports with the setup at slow 92 ps lower and ``clk``
60 ps earlier at slow (now of all three stages), and also gives the route stage the ECO
layout's sign-off run:

.. code-block:: text

   FAIL route: setup slow differs from sign-off's by -88.7 ps
   FAIL eco: clk slow arrival differs from sign-off's by -60.4 ps
   FAIL route: sign-off run build/signoff/bdet timed another layout than build/route/bdet.def
   the RC check rejected the bad reports and the other layout, as it should

Run
---

``make rc-compare THREADS=4`` ran with the flow of commit 1ab6dad on the build of release
1.5 (commit 3fea9ce), in 10 minutes 22 seconds, most of it in the two timing runs of
sign-off (282 s for the route stage and 336 s for the final stage). Both pass their
timing checks and give the same figures:

.. code-block:: text

   figures: period_ns=7.2727 setup_slack_ns=0.81966 hold_slack_ns=0.0645 timed_endpoints=60531 exceptions=7 excepted_endpoints=19322 max_delays_ns=15
   SIGNOFF PARTIAL bdet (not signed off): 8 passed; not run: lock, design, bench, ...

.. code-block:: text

   stage  figure                  flow (ns)  sign-off (ns)  difference (ps)
   route  setup slow                 0.8230         0.8197             +3.3
   route  hold fast                  0.0650         0.0645             +0.5
   final  setup slow                 0.8230         0.8197             +3.3
   eco    setup slow                 0.9090         0.9063             +2.7
   eco    hold fast                  0.0740         0.0738             +0.2
   RC CHECK PASSED: every figure within 50 ps of sign-off's on the same layout

Every clock arrival lies within 0.4 ps of sign-off's. Before (each stage against the sign-off
run of the ECO layout) and after (each stage against sign-off's timing of its own DEF),
in ps:

========================== ========== ==========
Figure                     before     after
========================== ========== ==========
route setup, slow          -83.3      +3.3
route hold, fast           -8.8       +0.5
final setup, slow          not held   +3.3
ECO setup, slow            +2.7       +2.7
ECO hold, fast             +0.2       +0.2
largest clock arrival      0.5        0.4
========================== ========== ==========

Sign-off gives the route stage's layout +0.8197 ns and the ECO stage's +0.9063 ns at
slow, so the ECO's repair adds 86.6 ps there, and the flow's extraction follows sign-off's
within 3.3 ps at every routed stage. The miss does not stand.

Not checked
-----------

- The route and final stages' layouts ran sign-off's timing checks only, so their other
  checks are not known. The check reads only the func mode's setup at slow, hold at fast
  and clock arrivals, as before.
- The final stage's DEF holds the route stage's 46,224 components and 117,641 fill cells,
  and the flow and sign-off each give the two stages equal figures. The two extra timing
  runs in ``make rc-compare`` are there to hold that, not because the fill was expected to
  move them.
