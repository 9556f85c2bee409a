Metal-only trial 1 on release 1.2
=================================

The trial proves on release 1.2 that a fix can be made in the metal layers
alone and judged by sign-off. It changes no function, so that the locked
bench and the equivalence checks judge it, and it uses each kind of spare.
It is not part of release 1.2. ``make eco ECO_FROM=build/release_1_2
ECO_DIR=build/eco_trial1`` ran ``flow/eco_trial.tcl`` at ``36104d2`` on a
kept copy of layout 12's final DEF and GDS (:doc:`layout_12`, the same files
as :doc:`signoff_7` rebuilt).

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Change
     - Cells
     - Nets
   * - A spare inverter pair into one net of engine 0's control logic
     - ``spare_c192_inv_0`` and ``spare_c192_inv_1`` (2.3 um from the
       load); the load ``_207847_/A`` moves behind the pair
     - ``_001242_`` (driven by a ``g_engine[0].u_engine.u_control``
       register), new ``eco_ctrl_mid`` and ``eco_ctrl_out``
   * - One APB read-path gate rebuilt from a spare NAND2 and inverters
     - ``_296032_`` (OR2x2) in the fan-in of ``apb_prdata``, rebuilt as
       NAND2 of the inverted inputs from ``spare_c156_inv_0``,
       ``spare_c156_inv_1`` and ``spare_c156_nand2_0`` (5.4 um away); the
       base gate is left driving nothing
     - ``_000563_``, ``_145179_``, ``_146137_``, new ``eco_apb_a`` and
       ``eco_apb_b``
   * - One spare clock gate opened onto its flops
     - ``spare_c192_clock_gate_0``: enable from ``spare_c192_lo`` to
       ``spare_c192_hi``; the flops keep D on the low tie and their outputs
       open
     - ``spare_c192_lo``, ``spare_c192_hi``

Each spare input leaves its tie net, which the stage routes again, so 11
nets changed. The change's own list of cells left without a load,
``unloaded_cells.txt``, holds ``_296032_`` alone.

How it was routed
-----------------

The stage reads the release's final DEF, applies the edits, and removes the
wiring of the changed nets alone. Every other net becomes a special net whose
shapes are special wires, so that the router treats them as fixed metal, and
the changed nets are routed globally and in detail. Their new wiring is then
spliced into the release's DEF, and every other net is compared with the
release's. A second session writes the netlist, extracts the wires with the
flow's rules and checks the whole layout's rules, and the flow's own merge
writes the GDS.

.. code-block:: text

   metal_eco: 11 nets changed
   ECO SPLICE PASS: only the changed nets differ from the release
   eco_summary: other nets compared 293815, differing 0
   eco_summary: cells added 0, removed 0, moved 0, resized 0
   eco_summary: router violations 0
   eco_summary: rule check of the whole layout: 0 violations, 0 in the release
   eco_summary: antenna violations on the changed nets 0
   eco_summary: VIA12 826807 in the release, 826812 in the change, 826812 expected
   METAL ECO PASS: changed nets routed clean, all other wiring as released, GDS vias complete

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Wire of the changed nets
     - Before (um)
     - After (um)
   * - M2
     - 15.8
     - 5.8
   * - M3
     - 13.7
     - 5.7
   * - M4
     - 12.2
     - 17.6
   * - M5
     - 24.4
     - 39.8
   * - M6
     - 2.0
     - 14.4
   * - Total
     - 68.1
     - 83.4

The changed nets moved up to M4 to M6, because the held wiring blocks most
of the lower tracks, and their wire grew by 15.3 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time (s)
   * - Route session (read, edits, global and detailed route)
     - 27.3, of it 17.5 in detailed routing
   * - Splice and compare
     - 30.2
   * - Write session (rule check, netlist, extraction)
     - 16.2
   * - Rule check of the release, for comparison
     - 6.1
   * - GDS merge
     - 33.2
   * - Whole ``make eco``
     - 136

Clock and timing
----------------

``make check-clock-skew-of`` on the change's DEF and extraction reads what it
read on the release. The opened gate's flops were already counted at the
arrival that an open gate gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Trial
   * - Skew, slow and fast
     - 44.2 ps, 39.4 ps
     - 44.2 ps, 39.4 ps
   * - Worst clock transition, slow
     - 42.2 ps
     - 42.2 ps
   * - Insertion delay, late, slow
     - 490.7 to 534.9 ps
     - 490.7 to 534.9 ps

OpenSTA on the change's extraction at the slow corner times the paths through
the inverter pair at +256.1 ps of setup and +141.7 ps of hold, and the
rebuilt APB gate's paths at +577.4 ps of setup. The checks of every cell
driving a load pass with the change's list (3,172 spares and ``_296032_``
exempt) and fail without it:

.. code-block:: text

   CELLS BY STAGE PASS: every cell drives a load or a port, but 3,173 exempt ones
   (without the list) drives nothing: _296032_ (OR2x2_ASAP7_75t_R)
   (without the list) CELLS BY STAGE FAIL: 1 cells drive nothing

Sign-off
--------

``signoff run signoff/eco_trial.toml -D eco=build/eco_trial1 -D
release=build/release_1_2 -j 2 --out build/signoff-eco`` started at 07:01
UTC beside release 1.2's own whole run. It was stopped at 07:47 UTC, 46
minutes in, when release 1.2's run had been killed by the out-of-memory
killer and had to run again alone (:doc:`signoff_7`), so the trial's whole
run did not finish, and it is listed as open. The groups that had ended all
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  structure    7 of 7 items passed, 1083 s
   PASS  placement    4 of 4 items passed, 1206 s
   PASS  grid         7 of 7 items passed, 1241 s
   PASS  bench        16 of 16 items passed, 1322 s
   PASS  equiv        6 of 6 items passed, 1616 s
   PASS  frozen       4 of 4 items passed, 1627 s
   PASS  crossings    7 of 7 items passed, 1650 s

``frozen`` held the change to the release's base layers, pins, pin order and
outline, and ``equiv`` proved the changed netlist against the synthesized
one. ``routing``, ``parasitics``, ``lvs``, ``drc``, ``gatesim``, ``slack``,
``electrical``, ``rtl``, ``coverage``, ``mutants`` and the other groups did
not run to their end on the trial, so the rewired nets and the GDS are
judged so far only by the stage's own checks above (its comparison of every
other net, the whole layout's rule check, the antenna check and the count of
vias in the GDS) and by the timing and skew checks of this record. The run
is repeated with ``signoff run signoff/eco_trial.toml -D eco=build/eco_trial1
-D release=build/release_1_2 --out build/signoff-eco`` after ``make eco
ECO_FROM=build/release_1_2 ECO_DIR=build/eco_trial1``, on a machine with
nothing else of that size running.
