Sign-off 7: release 1.2, layout 12, whole run from a clean checkout
===================================================================

``make signoff`` in a fresh clone of commit ``36104d2``, beside the locked
files, rebuilt synthesis and :doc:`layout_12` from the committed files. The
rebuilt final DEF and netlist have the MD5 sums of layout 12 as first built
(``9aea4071…`` and ``fe2b4938…``). The first sign-off run was killed by the
out-of-memory killer at 07:19 UTC, after 16 groups had passed, while a CI
rehearsal and the metal-only trial's sign-off ran beside it. ``make signoff
SIGNOFF_FLAGS="--record -j 6"`` then ran again in the same checkout, with
nothing else running; make rebuilt nothing, since every stage's inputs were
unchanged, and the run took 4,849 s (07:47 to 09:07 UTC). It ended with
SIGNOFF PASS and wrote its main figures to ``runs/signoff.csv``, which is
committed as written.

.. code-block:: text

   PASS  lock 3 of 3, size 2 of 2, bench 16 of 16, design 14 of 14, placement 4 of 4
   PASS  structure 7 of 7, coverage 3 of 3, crossings 7 of 7, equiv 6 of 6, grid 7 of 7
   PASS  gatesim 24 of 24, mutants 2 of 2, rtl 7 of 7, lvs 7 of 7, power 4 of 4, macros 15 of 15
   PASS  ir 2 of 2, electrical 13 of 13, parasitics 3 of 3, slack 36 of 36, corners 11 of 11
   PASS  drc 3 of 3, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16, sdc 23 of 23
   PASS  routing 6 of 6, goals 3 of 3
   SIGNOFF PASS ambiguity_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv``): setup slack +18.0 ps, hold slack
+5.8 ps, block power 184.1 mW on the workload at the typical corner, cell
area 37,005.8 um², routed wire 1,618,490 um, 180,294 synthesized cells, 375
decisions per 1,000 cycles and a rescore loop of 28 cycles. The spare flops,
behind clock gates whose enables are tied low, count as clocked in the
``constrained`` and ``clocks`` groups.

.. image:: ../doc/images/routed_1_2.png
