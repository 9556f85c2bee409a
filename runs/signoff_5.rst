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

Not run on layout 10
--------------------

gatesim, equiv, rtl, macros, drc, lvs, power, corners, parasitics, clocks,
goals and the record, and whatever of slack, electrical, routing and ir the
section below does not list. The project's own checks on layout 10 all pass
(:doc:`layout_9`): final netlist equivalence, clock skew and transition, Vt
mix, clock layers, idle ratio, scan shift, unknown values and the hand-off
views.
