Sign-off 5: release 1.1, layout 10, whole run stopped
======================================================

``make signoff`` in a fresh clone of commit ``c432759``, beside the locked
files, rebuilt synthesis and layout 10 (:doc:`layout_9`) from the committed
files and started ``signoff run signoff/ambiguity_solver.toml --record -j 4
--out build/signoff``. After 1,250 s, nine groups in, the machine's
out-of-memory killer stopped sign-off's own process (13 GB), while the power
ratio's netlist bench was being built and the hand-off views were being made
beside it in the working copy. The run wrote no report and no
``runs/signoff.csv`` line, and it did not end with SIGNOFF PASS, so release
1.1 is not signed off. The whole run was not made again: it takes about 110
minutes, which no longer fitted the session. The lines it printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 100 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  structure    7 of 7 items passed, 176 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 329 s
   PASS  crossings    7 of 7 items passed, 386 s
   make: *** [Makefile:171: signoff] Killed

Groups run apart on the same commit and layout
----------------------------------------------

``signoff run ... --only design,bench,coverage,mutants -j 2`` in the working
copy at ``c432759``:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed   lines 98.963%, branches 98.113%
   PASS  bench        16 of 16 items passed 12 of 12 runs
   PASS  mutants      2 of 2 items passed   29 of 30, 19 of 20 in control

``make early-placed`` on layout 10 (sign-off's early run on the placed
design):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

Groups run on layout 9
----------------------

Layout 9 (``5e12e7a``) has the same flow and constraints, and the netlist
before the reset bypass change. ``signoff run ... --only
slack,electrical,clocks -j 2`` passed every item of the three groups and
failed only the two pending rows that the layout no longer needed, which were
then removed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
     fail pending/slew/*: nothing fails under the pending row ...: remove the row
   FAIL  slack        36 of 37 items passed
     fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
   PASS  clocks       16 of 16 items passed
   setup/func/SS  +23.1 ps   hold/func/SS  +18.5 ps
   setup/func/TT  +141.4 ps  hold/func/TT  +10.9 ps
   setup/func/FF  +202.8 ps  hold/func/FF  +6.5 ps
   setup/shift/SS +5,202 ps  hold/shift at SS, TT and FF as in the functional mode
   clock slew 27.4 ps, port skew 24.1 ps

The killed whole run of ``708143c`` (layout 9) had also passed ``equiv``,
6 of 6 items, before it was stopped to take in the reset bypass, since it had
failed ``crossings`` (:doc:`layout_9`).

Slack and electrical on layout 10
---------------------------------

``signoff run ... --only slack,electrical,routing,ir -j 2`` in the working
copy on layout 10, started beside the CI rehearsal. Slack, electrical and ir
ended; routing had not ended when the session closed, and is not judged here.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 2454 s
     fail slew/func/SS: 10 pins over; worst rebuffer118329/A 0.2479 ns (at most 0.09)
     fail slew/func/TT: 10 pins over; worst rebuffer118329/A 0.1583 ns (at most 0.09)
     fail slew/func/FF: 10 pins over; worst rebuffer118329/A 0.1128 ns (at most 0.09)
     (the same 10 pins in the shift mode)
   PASS  slack        36 of 36 items passed, 2458 s
   PASS  ir           2 of 2 items passed, 3072 s

The run wrote no report, since it did not end. The least slacks in the slack
group's setup and hold reports are: functional setup +18.2 ps at SS,
+139.4 ps at TT, +206.4 ps at FF; hold +16.7 ps at SS, +9.4 ps at TT,
+5.1 ps at FF; the shift mode's setup +4,514.5 ps at SS, and its hold as in
the functional mode.

The 10 pins are the driver and the nine loads of ``net102955``, which
placement repair gave to an HB1xp67 (``rebuffer102971``). The router's
extraction after routing read no pin at its limits, so its repair left the
net alone. It stands in ``signoff/pending``; a fix would keep HB1xp67 out of
placement repair, or mend the net by an ECO on the routed database, and then
run the whole sign-off again.

Not run on layout 10
--------------------

gatesim, equiv, rtl, macros, drc, lvs, power (as a group of its own; ir ran
on its figures), routing, corners, parasitics, clocks, goals and the record. The project's own checks on layout 10 all pass
(:doc:`layout_9`): final netlist equivalence, clock skew and transition, Vt
mix, clock layers, idle ratio, scan shift, unknown values and the hand-off
views.
