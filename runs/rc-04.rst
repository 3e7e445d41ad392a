rc-04: each routed stage against sign-off's timing, on release 1.7
==================================================================

``make rc-compare THREADS=4`` ran on the working build of release 1.7 (the layout of
signoff-22, which signoff-23 rebuilt byte for byte) in 8 minutes 38 seconds. It holds the
route, final and ECO stages' own figures to sign-off's timing of each stage's own DEF, as
run rc-03 set it up, and the ECO stage to the sign-off run of signoff-22.

.. code-block:: text

   route  setup slow                 0.7980         0.7962             +1.8
   route  hold fast                  0.0840         0.0851             -1.1
   final  setup slow                 0.7980         0.7962             +1.8
   final  hold fast                  0.0840         0.0851             -1.1
   eco    setup slow                 0.8040         0.8037             +0.3
   eco    hold fast                  0.0880         0.0870             +1.0
   eco    clk slow arrival           2.0385         2.0390             -0.5
   RC CHECK PASSED: every figure within 50 ps of sign-off's on the same layout

The columns are the flow's figure, sign-off's and the difference in ps. Every figure of
the three stages lies within 1.8 ps of sign-off's (3.3 ps on release 1.5, run rc-03).
``make rc-compare-bad`` on the same build rejected the lowered setup, the earlier clock and
the route stage paired with the ECO layout's sign-off run, as it should.
