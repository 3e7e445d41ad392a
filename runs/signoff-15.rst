signoff-15: release 1.4 rebuilt from a clean clone
==================================================

A clean clone of commit d15451e, with ``build`` linked to an empty folder, an empty
``HOME`` and no folder beside the checkout, ran ``make signoff THREADS=6`` and then
``make handoff THREADS=6``. Both ended with status 0, in 44 minutes together.

* The synthesized and final netlists, the DEF and the filled GDS are byte-equal to those
  of signoff-14, and the rebuilt abstract and six timing models equal the ones committed
  in ``views/``.
* Sign-off in that run gave SIGNOFF PASS with 30 checks, the record check among them (16
  of 16). The lock check was not applicable, since no locked files lie beside a clean
  clone.
* ``make drc-density`` has TM2.c as its only marker (``DENSITY CHECK PASSED``).
* Every own check passed, each with its bad input rejected: the fill capacitance (+7.95%,
  clock nets +2.29%), the bounded fill timing, the setup lost to the fill, the fill power,
  the scan flush of all 8 chains, the reset-state check with its hidden fault, the row
  span proof, and the abstract, boundary (both modes, every corner), trial and parasitics
  checks of the views.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdet: 30 passed; not applicable: lock, frozen, levels, faults
   CHIP rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   DENSITY CHECK PASSED: the only markers are on TopMetal2, the chip's layer
   FILL CAPACITANCE PASSED: total +7.95%, clock nets +2.29%
   FILL TIMING PASSED: 8 worst slacks of the bounded layout at or above zero

The first attempt, started with an environment that lacked the flow's variables
(``FLOW_HOME``), stopped at the floorplan and was run again with the machine's usual
environment and an empty ``HOME``.
