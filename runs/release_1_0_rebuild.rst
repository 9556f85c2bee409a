Release 1.0 rebuilt from its commit
===================================

The README says how to rebuild release 1.0: check out ``a9e5cd7`` in a clean
folder and run ``make``. That was done once, to see that it still holds with
the tools of release 1.1 (the same versions as in ``tools/README.rst`` at both
commits).

What was run: a fresh clone of this repository, ``git checkout a9e5cd7``, and
``make`` (the bench, synthesis with its equivalence proof, the early sign-off
run on the synthesized netlist, and the layout to the final GDS), with
the recovery trials (:doc:`recovery_trials`) and a second clean build
running beside it at four threads each. It
ended with exit status 0 after 715 s.

.. code-block:: text

   12 passed, 0 failed                                   (bench on the RTL)
   synthesis: 190,602 cells, 39,998 of them registers, area 53,289.6 um² (estimate)
   equivalence: exit 0, equivalent                      (synthesized netlist against the RTL)
   SIGNOFF PARTIAL ... 3 passed; not applicable: lock, placement   (the early run, as at 1.0)
   Design area 62693 um^2 (placement), 64632 um^2 (tree), 65114 um^2 (final)
   Total wire length = 1687540 um.

These are release 1.0's figures in :doc:`layout_6` and the README: 190,560
standard cells as synthesized (190,602 less the 42 macros), 39,998
registers, 65,114 um² of design area and 1,687,540 um of routed wire. The
whole sign-off run was not repeated on this rebuild; release 1.0's own is
:doc:`signoff_4`.
