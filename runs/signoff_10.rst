Sign-off 10: release 1.5, layout 15, whole run from a clean checkout
====================================================================

``make final`` and then ``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in
a fresh clone of commit ``9b1632f``, beside the locked files, and rebuilt
synthesis and :doc:`layout_15` from the committed files. The final DEF and
netlist are byte for byte those of the working copy's build of ``add647a``.
The sign-off run itself took about 6,840 s (23:52 to 01:46 UTC). For its
first hour the working copy's layout checks, hand-off views and final
equivalence ran beside it, and a CI rehearsal for 44 minutes; the idle power
check started in its last 20 minutes. It ended with SIGNOFF PASS and wrote
its main figures to ``runs/signoff.csv``, which is committed as written.

.. code-block:: text

   PASS  lock 3 of 3, size 2 of 2, bench 16 of 16, design 14 of 14, placement 4 of 4
   PASS  structure 7 of 7, coverage 3 of 3, grid 7 of 7, equiv 6 of 6, crossings 7 of 7
   PASS  power 4 of 4, rtl 7 of 7, gatesim 24 of 24, mutants 2 of 2, lvs 7 of 7
   PASS  electrical 13 of 13, parasitics 3 of 3, macros 15 of 15, slack 36 of 36, corners 11 of 11
   PASS  drc 3 of 3, ir 2 of 2, exceptions 3 of 3, clocks 16 of 16, constrained 19 of 19
   PASS  sdc 23 of 23, routing 6 of 6, goals 3 of 3
   SIGNOFF PASS ambiguity_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv``): setup slack +14.9 ps at the slow corner
(from ``trk_tready`` into the egress's ``skid_valid`` register), hold slack
+6.0 ps at FF (a scan path within engine 0's accumulator), block power
184.6 mW on the workload at the typical corner, cell area 37,190.8 um²,
routed wire 1,693,228 um, 178,582 synthesized cells by sign-off's count, 375
decisions per 1,000 cycles and a rescore loop of 28 cycles. The static drop
with ideal supplies is 0.55% on ``VDD`` and 0.50% on ``VSS``. The
electrical group's worst slew is 78.4 ps of 90 ps at the slow corner, on a
data pin, and the router's rules, opens and shorts are all zero.

The electrical group passed release 1.4 too, whose slowest clock pins read
up to 50.4 ps on this extraction, over the SDC's 50 ps limit on clock paths,
so its pass says nothing of that limit. ``make check-clock-skew`` holds every
clock pin to it on the same extraction: 47.9 ps at worst on layout 15
(:doc:`layout_15`).

The slowest setup check into an SRAM pin, derated by 1.144, is +28.0 ps at
the slow corner (``addr_in[1]`` of an engine 3 hit bank, from the ingress's
``hit_bank`` register), taken from the slack table of the run's functional
slow-corner session.

The mutants group passed with four survivors: 2 and 98 hold the
``cand_take && cand_tlast`` term of the ingress's count of cut events at 1,
22 is the frame timer's carry, and 100 holds the crossing's staging load
open while it is busy. The locked bench does not catch 2 and 98, which
touch the count of cut events; ``make directed`` runs cut-event cases, but
it was not run against these mutants. Sign-off's other notes
are as on release 1.4: the SRAM paths are estimates on typical-only views,
one set of RC rules serves the slow and the fast corner, the DRC deck
samples windows (191 of 952), and ASAP7 has no device-level LVS.
