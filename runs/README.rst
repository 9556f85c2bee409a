Runs
====

Each run that decided something has a record beside this table. Timing is the
flow's own, at the slow corner for setup and the fast corner for hold, with the
long-life grade and the uncertainty. Area is the standard cells' and the
macros'.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 10 10 10 10 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - :doc:`trial_synthesis_1`
     - ``b7b48be``
     - synthesis
     - −14
     -
     -
     -
     -
     - 63,392
   * - :doc:`layout_1`
     - ``a29603c``
     - detailed route
     - −13
     - −79
     - +10
     - 3 edges
     - 0
     - 77,044
   * - :doc:`trial_synthesis_2`
     - ``e30fb06``
     - synthesis
     - −154
     -
     -
     -
     -
     - 53,312
   * - :doc:`layout_2`
     - ``93dc87f``
     - final
     - 0
     - 0
     - +8.8
     - 4 edges
     - 0
     - 64,833
   * - :doc:`layout_3`
     - ``d2bc511``
     - final
     - 0
     - 0
     - +8.8
     - 6 edges
     - 0
     - 64,770
   * - :doc:`layout_4`
     - ``6a6cee1``
     - final
     - 0
     - 0
     - +8.0
     -
     - 0
     - 64,893
   * - :doc:`layout_5`
     - ``78c7c51``
     - final
     - 0
     - 0
     - +7.7
     -
     - 0
     - 64,865
   * - :doc:`layout_6`
     - ``a9e5cd7``
     - final
     - 0
     - 0
     - +8.4
     -
     - 0
     - 65,114
   * - :doc:`floorplan_trials`, trial 2
     - ``a992ce9``
     - global route
     - 0
     - 0
     - +4.6
     - 69 edges
     -
     - 67,026
   * - :doc:`register_recovery`
     - ``0030535``
     - synthesis
     - −169
     -
     -
     -
     -
     - 51,756
   * - :doc:`layout_7`
     - ``5a26abc``
     - final
     - 0
     - 0
     - +6.2
     -
     - 0
     - 61,949
   * - :doc:`layout_7`, layout 8
     - ``f048cb2``
     - final
     - 0
     - 0
     - +2.8
     -
     - 0
     - 62,349
   * - :doc:`layout_9`
     - ``5e12e7a``
     - final
     - 0
     - 0
     - +6.5
     - 3 edges
     - 0
     - 62,568
   * - :doc:`layout_9`, layout 10
     - ``c432759``
     - final
     - 0
     - 0
     - +5.1
     - 4 edges
     - 0
     - 62,076
   * - :doc:`layout_11`
     - ``7efa33d``
     - final
     - 0
     - 0
     - +5.2
     - 4 edges
     - 0
     - 62,075
   * - :doc:`layout_12`
     - ``557f007``
     - final
     - 0
     - 0
     - +5.8
     - 1 edge
     - 0
     - 63,237
   * - :doc:`layout_13`
     - ``3b35a99``
     - final
     - 0
     - 0
     - +6.1
     - none
     - 0
     - 63,536
   * - :doc:`layout_14`
     - ``79ae8ef``
     - final
     - 0
     - 0
     - +6.0
     - none
     - 0
     - 63,422
   * - :doc:`layout_15`
     - ``9b1632f``
     - final
     - 0
     - 0
     - +6.0
     - none
     - 0
     - 63,422

The commits named for runs up to :doc:`layout_3` and :doc:`signoff_1` belong to
an earlier history of this repository that was not kept. Its last state was
imported as the first commits of this history (``5204183`` to ``48ae0a7``),
and later records name commits of this history.

The synthesis figures are the synthesis tool's own estimate before any repair,
which counts port delays from the clock source.

The comparison of hand-written product forms with the operators, at
synthesis and placement of a term unit and the fit solver alone, is in
:doc:`refit_products`.

Sign-off runs have records of their own: :doc:`signoff_1`, :doc:`signoff_2`,
:doc:`signoff_3`, :doc:`signoff_4` (release 1.0), :doc:`signoff_5`, release
1.1's whole run on layout 10, which the out-of-memory killer stopped nine
groups in, and :doc:`signoff_6`, release 1.1's whole run on layout 11, which
passed, :doc:`signoff_7`, release 1.2's whole run on layout 12,
:doc:`signoff_8`, release 1.3's whole run on layout 13, :doc:`signoff_9`,
release 1.4's whole run on layout 14, and :doc:`signoff_10`, release 1.5's
whole run on layout 15. The RTL freeze and its outline are in :doc:`rtl_freeze`,
and the changes to it for release 1.1 in :doc:`register_recovery`.

The cells of release 1.0's layout by the stage that added them are counted in
:doc:`cells_by_stage_1.0`.

The standard-cell power of release 1.0 by class, in both windows of the power
check, is in :doc:`idle_power_1.0`.

The fourth attempt at release 1.1's area aim, after it had signed off, is in
:doc:`recovery_trials`: the small xp cells in synthesis and the router's own
settings for area, judged at placement, the tree stage and, for two of them,
routing. None was taken. The rebuild of release 1.0 from its commit, with
``make`` in a clean clone, is in :doc:`release_1_0_rebuild`.

The floorplan trials, which left the floorplan as it is, are in
:doc:`floorplan_trials`. Its row in the table gives trial 2, the first of them
to reach the global route with setup met.

Release 1.2's spare cells and clock room are in :doc:`layout_12`, and the
metal-only trial on it, with its own whole sign-off run, in
:doc:`metal_trial_1`.

Release 1.3's layout is :doc:`layout_13`, and the directed core reset benches
on the RTL of releases 1.2 and 1.3 are in :doc:`core_reset_1_3`.

Release 1.4's layout is :doc:`layout_14`, and the reset overlap bench on the
RTL of releases 1.3 and 1.4 is in :doc:`reset_overlap_1_4`.

Release 1.5's layout is :doc:`layout_15`, with the clock edges of release
1.4 on four extractions of its wires and the trial of a tighter slew aim for
the tree builder.
