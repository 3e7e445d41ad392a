signoff-13: release 1.4 rebuilt from a clean clone
===================================================

A clean clone of commit cbb9a58, with ``build`` linked to an empty folder and no folder
beside the checkout, ran ``make signoff THREADS=6`` and then ``make handoff THREADS=6``.
Both ran to their end in 46 minutes; ``make signoff`` ended with status 2 and ``make
handoff`` with 0.

* The rebuilt DEF and filled GDS are byte-equal to those of signoff-12, and the rebuilt
  abstract and six timing models equal the ones committed in ``views/``.
* Sign-off in that run: 29 checks passed and the record check failed (11 of 16), because
  cbb9a58 still held release 1.3's recorded figures; signoff-12 recorded the new ones in
  commit e1d5da7. The lock check was not applicable, since no locked files lie beside a
  clean clone.
* ``make drc-density`` failed on M4.j and M4Fil.h besides TM2.c, as in signoff-12.
* Every own check passed, each with its bad input rejected: the fill capacitance (+7.36%,
  clock nets +2.20%), the bounded fill timing, the setup lost to the fill, the fill power,
  the scan flush of all 8 chains, the four-state reset check, and the abstract, boundary
  (both modes, every corner), trial and parasitics checks of the views.

The clone was then moved to commit e1d5da7, which changes only documents and run records,
and ``signoff run signoff/bdet.toml -j 8`` ran again on the same build, in a folder of its
own, in 14 minutes, with the figures of signoff-12 (setup +0.84612 ns, hold +0.093829 ns,
58.133 mW):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS bdet: 30 passed; not applicable: lock, frozen, levels, faults

So release 1.4 is commit e1d5da7: its flow and RTL are those of f156a85, its views those of
cbb9a58, and its recorded figures are its own.
