Sign-off 9: release 1.4, layout 14, whole run from a clean checkout
===================================================================

``make final`` and then ``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in
a fresh clone of commit ``aa4851d``, beside the locked files, and rebuilt
synthesis and :doc:`layout_14` from the committed files (``aa4851d`` adds the
reset overlap bench to the design and layout of ``79ae8ef``). The sign-off
run itself took 6,604 s (00:23 to 02:13 UTC). For its first 30 minutes two
CI rehearsals ran beside it in turn, and the working copy's checks of the
layout for the first 20. It ended with SIGNOFF PASS and wrote its main
figures to ``runs/signoff.csv``, which is committed as written.

A first whole run, in a clone of ``2732cf7``, was stopped after eight groups
had passed, when its layout was found to end with two router violations
(:doc:`layout_14`).

.. code-block:: text

   PASS  lock 3 of 3, design 14 of 14, size 2 of 2, bench 16 of 16, placement 4 of 4
   PASS  coverage 3 of 3, structure 7 of 7, grid 7 of 7, equiv 6 of 6, crossings 7 of 7
   PASS  mutants 2 of 2, gatesim 24 of 24, rtl 7 of 7, electrical 13 of 13, parasitics 3 of 3
   PASS  slack 36 of 36, corners 11 of 11, lvs 7 of 7, power 4 of 4, macros 15 of 15, drc 3 of 3
   PASS  ir 2 of 2, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16, sdc 23 of 23
   PASS  routing 6 of 6, goals 3 of 3
   SIGNOFF PASS ambiguity_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv``): setup slack +15.3 ps at the slow corner
(from ``trk_tready`` into the egress's ``skid_valid`` register), hold slack
+6.0 ps at FF (a scan path within engine 0's accumulator), block power
184.6 mW on the workload at the typical corner, cell area 37,190.2 um²,
routed wire 1,693,220 um, 178,582 synthesized cells by sign-off's count, 375
decisions per 1,000 cycles and a rescore loop of 28 cycles. The static drop
with ideal supplies is 0.55% on ``VDD`` and 0.50% on ``VSS``. No pin is over
its slew or capacitance limit, the worst slew being 78.4 ps of 90 ps at the
slow corner, and the router's rules, opens and shorts are all zero.

The slowest setup check into an SRAM pin, derated by 1.144, is +28.0 ps at
the slow corner (``addr_in[1]`` of an engine 3 hit bank, from the
ingress's ``hit_bank`` register), taken from the slack table of the run's
functional slow-corner session.

The bench group ran the twelve locked runs on the release 1.4 RTL and
passed; the directed core reset benches are not part of sign-off and ran
with ``make directed`` (:doc:`reset_overlap_1_4`). Sign-off's notes are as on
release 1.3: the SRAM paths are estimates on typical-only views, one set of
RC rules serves the slow and the fast corner, the DRC deck samples windows
(191 of 952), and ASAP7 has no device-level LVS.
