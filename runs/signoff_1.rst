Sign-off 1: early run on the placed layout, first checks of the whole run
=========================================================================

The early run judges the constraints and taps of both modes on the placed
design, with ideal clocks. On ``build/pnr/3_place.def`` of :doc:`layout_3`
(commit ``d2bc511``, the CI rehearsal):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 58 s
   PASS  exceptions   3 of 3 items passed, 740 s
   PASS  constrained  19 of 19 items passed, 743 s
   PASS  sdc          23 of 23 items passed, 743 s
   figures: timed_endpoints=1.6835e+05 exceptions=12 excepted_endpoints=406 max_delays_ns=0.909

The run before it failed ``sdc``: the scan ports had delays in functional mode
but no budget in the limits, which give scan budgets for shift only. The
configuration now budgets them in functional mode at their chain clock's port
budget.

A whole run on the final layout of :doc:`layout_3` was started at ``d2bc511``
with two jobs. These checks had finished when this record was written:

.. code-block:: text

   FAIL  size         2 of 3 items passed, 100 s
           fail pending/*: nothing fails under the pending row ambiguity_solver:size: remove the row
   PASS  design       14 of 14 items passed, 101 s
   FAIL  antenna      0 of 1 items passed, 107 s
           fail pending/*: nothing fails under the pending row ambiguity_solver:antenna: remove the row
   FAIL  structure    7 of 8 items passed, 309 s
           fail pending/*: nothing fails under the pending row ambiguity_solver:structure: remove the row

Each of those three fails only on its own pending row, which is gone since.
Gate simulation, equivalence, the RTL match, crossings, timing, power, drop,
DRC and LVS had not finished after an hour, and are not judged here. With
190,724 cells the block is well above the size at which a whole run is known to
fit this machine, so the run was given two jobs.
