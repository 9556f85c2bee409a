Layout 7: area recovery, release 1.1 candidate
==============================================

The layout of the release 1.1 RTL (registers recovered, clock gates in the
configuration crossing, :doc:`register_recovery`) with the new scan enable
tree, the second scan stitch by clock leaf, the removal of cells that drive
nothing, and repair on the routed design in place of 10 ps margins before
routing. ``make final`` at commit ``5a26abc``, whose RTL is that of ``a41dad5``. The floorplan, outline, pins, grid and clock tree settings
are release 1.0's.

Trials that decided the flow
----------------------------

All on the release 1.0 netlist unless stated, judged at the stage that shows
each change. Design area is the stage report's, macros and taps included.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Placement (um²)
     - Tree (um²)
     - Routed (um²)
     - Hold buffers
   * - Release 1.0 (:doc:`layout_6`)
     - 62,693
     - 64,632
     - 65,114
     - 23,757
   * - Placer's own buffering off (``GPL_KEEP_OVERFLOW`` 0)
     - 62,671
     -
     -
     -
   * - Scan enable tree
     - 62,907
     - 64,311
     - 64,656
     - 24,069
   * - Tree, margins 0 and 5 ps before routing
     - 62,907
     - 64,085
     - 64,637
     - 21,213
   * - The same, chains stitched again by leaf
     - 62,907
     - 63,649
     - 63,993
     - 16,872
   * - The same, leaves ordered by arrival
     - 62,907
     - 63,699
     - 64,095
     - 16,224
   * - The same on synthesis at high effort
     - 62,518
     - 64,036
     - 64,074
     - 16,583
   * - Repair on the routed design added, ties removed
     - 62,907
     -
     - 64,234
     -
   * - Release 1.1 RTL, this flow (layout 7)
     - 60,152
     - 61,448
     - 61,949
     - 14,240

Two further settings were tried and left out: synthesis with a 1.5 times
wire estimate (placement −213 um² for +216 um² at synthesis) and SLVT
cells priced at a quarter of their leakage in synthesis (62,014 um² routed,
against 61,949). Repair on the routed design alone (a session on the
restitched trial) took hold from −33.5 ps to +6.6 ps on the router's
extraction in 44 s; with it the margins before routing could drop from 10 ps.

The first restitch kept the chains' old order, which the placer had long left
behind, and read −514 ps of setup at the tree, since the scan inputs hung on
flops far away once the repeaters that had shielded them were removed. The
stitch was then made anew from the final places. A version that also moved
the input of an inverter on the way to ``scan_out`` changed the function: the
final netlist's equivalence check failed (1,349 registers without partner)
and the power bench on the routed netlist failed in ``workload`` at 878 ns.
The restitch now moves only the repeaters that serve ``scan_out`` alone, and
a check of every pin but SI before and after it finds only those moved.

Layout 7
--------

Cells of the final layout by stage (``make cells-by-stage``), against release
1.0 (:doc:`cells_by_stage_1.0`):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 1.0 cells
     - 1.0 um²
     - 1.1 cells
     - 1.1 um²
   * - Registers
     - 39,998
     - 14,837.7
     - 35,840
     - 13,339.8
   * - Logic and inverters from synthesis
     - 136,467
     - 14,832.0
     - 128,554
     - 14,319.3
   * - Clock gates
     - 1,324
     - 347.5
     - 1,326
     - 348.0
   * - Placement repair
     - 68,795
     - 5,045.2
     - 53,795
     - 3,775.2
   * - Timing repair
     - 18,155
     - 1,442.3
     - 25,094
     - 2,040.0
   * - Clock tree and SRAM clock buffers
     - 3,737
     - 730.1
     - 3,331
     - 653.5
   * - Hold repair
     - 23,775
     - 1,614.9
     - 16,134
     - 1,063.7
   * - Scan enable tree
     - in placement repair
     -
     - 1,269
     - 146.7
   * - Port buffers and ties
     - 516
     - 32.7
     - 499
     - 31.7
   * - Total standard cells
     - 292,767
     - 38,882.5
     - 265,842
     - 35,717.7

.. code-block:: text

   check_layout: utilization at floorplan 60.7% of 90672 um2, 62.6% at the RTL freeze
   check_layout: 0 misses
   Routed: setup slack 13.014, total 0.000, hold slack 6.159 (router's extraction)
   6_final_report: wns max 0.00, tns max 0.00, worst slack min 6.16
   Total wire length = 1655065 um (release 1.0: 1687540 um)
   CTS-0901 Latency 426.4 - 456.7 ps, skew 30.3 ps, wire 92189 um (1.0: 104796 um)
   Scan restitch: 9036 changes of clock net along the chains, 2750 repeaters removed
   CELLS BY STAGE PASS: every cell drives a load or a port
   eqcheck: EQUIVALENT (exit 0), final netlist against the RTL
   CLOCK LAYERS PASS, VT MIX PASS (SLVT 23.5% of the logic cells), check_flow 3 passed

The standard-cell area fell by 8.1% and the cell count by 9.2%. The aim of
15% is missed. Of the 3,165 um² recovered, 1,498 come from registers, 1,270
from placement repair and 551 from hold repair, while timing repair grew by
598 um², mostly on the solver, whose products are now the block's worst
paths (synthesis reads −169 ps against −142 ps on release 1.0). What remains
is set by the 90 ps transition limit at the slow corner, which drives nearly
all placement repair (a term unit placed alone grew 17% with the limit and
1.2% without, :doc:`refit_products`), and by the solver's depth at 909 ps.

The project's own checks on this layout:

.. code-block:: text

   check_clock_skew: slow registers late arrival 443.6 to 495.5 ps
   check_clock_skew: slow srams late arrival 432.3 to 495.7 ps
   check_clock_skew: slow: skew 63.4 ps over 60 ps, 8 clock pins over 50.0 ps of transition
   CLOCK SKEW FAIL
   check_clock_skew: fast skew 42.6 ps and transitions within the limits
   scan shift: 2493 shifts into 16 chains, margin 128
   SCAN SHIFT PASS
   XPROP PASS (the RTL and the final netlist)

Two targets that release 1.0 met are missed here and stand in
``signoff/pending``. The skew at the slow corner is 63.4 ps, over 60, between
the SRAM clock pins of engine 0's and engine 2's hit lists. The registers
alone span 51.9 ps, and the SRAM taps already spread from 448.4 to 508.7 ps at
the tree, where release 1.0's spread from 468.1 to 512.6 ps: no tree net near
engine 0's store arrives late enough for the tap to meet the target. Eight
clock pins read up to 54.2 ps of transition at the slow corner, at the inputs
of leaf buffers below inferred clock gates (48.6 ps worst on release 1.0).
Neither was fixed in this run.

Power
-----

``make check-power-ratio`` on this layout, typical corner, the bench's
workload and idle windows (release 1.0 in :doc:`idle_power_1.0`):

.. code-block:: text

   FIGURE full_load_cell_power_mw 45.000     (release 1.0: 48.000)
   FIGURE idle_cell_power_mw 2.280           (release 1.0: 5.290)
   FIGURE idle_to_full_ratio 0.0507          (release 1.0: 0.1102)
   POWER RATIO PASS
   idle: clock trunk to the root gates        0.584 mW
   idle: core_clk tree of the ungated registers  0.261 mW (release 1.0: 1.106)
   idle: ungated registers, configuration crossing, core side  0.016 mW (release 1.0: 1.734)
   idle: leakage, every class                 1.056 mW
   load: registers behind the root gates     12.916 mW (release 1.0: 16.882)
   load: clock tree below the root gates     11.355 mW (release 1.0: 14.603)

Full-load power fell by 6.3%, against the aim of 15%. Idle power fell by
57%, since the crossing's words and their clock branch no longer toggle.

Sign-off groups
---------------

``signoff run ... --only slack,electrical,clocks -j 2`` on this layout:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1484 s
     fail slew/func/SS: 38408 pins over; worst scan_en_tree_2_7/A 0.3972 ns (at most 0.09)
   FAIL  slack        33 of 36 items passed, 1486 s
     fail hold/shift/SS: -0.06678 ns, apb_presetn to u_apb_reset.meta$_DFF_P_/D
   worst functional setup +22.0 ps at SS, hold +19.6 ps at SS, +6.1 ps at FF

The slew misses are the scan enable tree's: its upper levels span a quarter
of the die each, and the first version of the tree kept repair off them, so
their inputs read up to 397 ps. The router's repair after routing had
reported the same as "pins at or over limits 38420", which went unread until
sign-off. The tree now leaves its nets to repair (commit after
``5a26abc``), which this record's figures predate. The shift-mode hold miss
is on the APB reset pin's synchronizer, whose hold from the pin the router's
constraints leave unchecked; release 1.0 met it only by where the
synchronizer stood. Both stand in ``signoff/pending``.

Layout 8: the scan enable tree left to repair
----------------------------------------------

The same RTL and flow with the scan enable tree's nets left to repair
(``make final`` in ``build/pnr-l8`` on the commit after ``5a26abc`` that
changes ``flow/scan_enable_tree.tcl``). This is the layout that the flow now
builds. Only the router's figures and the project's flow checks were taken:

.. code-block:: text

   Routed: setup slack 13.138, total 0.000, hold slack 4.530, pins at or over limits 9
   6_final_report: wns max 0.00, tns max 0.00, worst slack min 2.76
   Total standard cells 268,966, 36,117.2 um2 (layout 7: 265,842, 35,717.7 um2)
   check_flow: 3 passed, 0 failed;  check_layout: 0 misses

Repair buffered the tree's long nets for 399 um² more than layout 7 held, so
the area recovery on the layout that the flow builds is 7.1%. Its power,
sign-off groups, skew and simulations were not run in this session.

Not run on this layout: the whole sign-off run and the hand-off views, so the
integration notes still give release 1.0's figures.
