Sign-off 8: release 1.3, layout 13, whole run from a clean checkout
===================================================================

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in a fresh clone of
commit ``3b35a99``, beside the locked files, and rebuilt synthesis and
:doc:`layout_13` from the committed files. The rebuilt final DEF and netlist
have the MD5 sums of the working build (``51a0e7bd…`` and ``d5a78941…``).
A first run in the same clone, at ``fb72ab2``, was stopped during its layout
when the routed clock trim changed (:doc:`layout_13`); make then redid the
stages from routing on. The sign-off run itself took 6,262 s (20:39 to 22:23
UTC). For its last 40 minutes the idle power check ran beside it, until it
was stopped at 3 GB of free memory, and for its last 10 minutes a CI
rehearsal. It ended with SIGNOFF PASS and wrote its main figures to
``runs/signoff.csv``, which is committed as written.

.. code-block:: text

   PASS  lock 3 of 3, size 2 of 2, design 14 of 14, bench 16 of 16, structure 7 of 7
   PASS  coverage 3 of 3, placement 4 of 4, grid 7 of 7, equiv 6 of 6, rtl 7 of 7
   PASS  gatesim 24 of 24, mutants 2 of 2, lvs 7 of 7, crossings 7 of 7, macros 15 of 15
   PASS  power 4 of 4, ir 2 of 2, electrical 13 of 13, parasitics 3 of 3, drc 3 of 3
   PASS  slack 36 of 36, corners 11 of 11, exceptions 3 of 3, constrained 19 of 19
   PASS  clocks 16 of 16, sdc 23 of 23, routing 6 of 6, goals 3 of 3
   SIGNOFF PASS ambiguity_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv``): setup slack +17.4 ps, hold slack
+3.6 ps (at FF, from ``trk_tready`` into the egress's ``trk_tlast``
register), block power 184.6 mW on the workload at the typical corner, cell
area 37,304.1 um², routed wire 1,648,160 um, 180,725 synthesized cells by
sign-off's count, 375 decisions per 1,000 cycles and a rescore loop of 28
cycles. The static drop with ideal supplies is 0.73% on ``VDD`` and 0.49% on
``VSS``.

The slowest setup check into an SRAM pin, now derated by 1.144, is +29.5 ps
at the slow corner (``wd_in[9]`` of an engine 4 hit bank, from the
ingress's ``hit_bank`` register), taken from the slack table of the run's
functional slow-corner session.

The bench group ran the twelve locked runs on the release 1.3 RTL and
passed; the directed core reset benches are not part of sign-off and ran
with ``make directed`` (:doc:`core_reset_1_3`). Sign-off's notes are as on
release 1.2: the SRAM paths are estimates on typical-only views, one set of
RC rules serves the slow and the fast corner, the DRC deck samples windows,
and ASAP7 has no device-level LVS.
