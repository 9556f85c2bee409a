Layout 14: release 1.4
======================

Layout 14 is ``make final`` at ``79ae8ef``, the release 1.4 layout. Its RTL
takes the APB reset through four more flip-flops before it clears the count
of cut events (:doc:`reset_overlap_1_4`), and the routed stage now moves the
logic cells under any violation that the router leaves. The floorplan,
outline, pins, power grid, scan, spare stage, clock tree set-up and clock trim
are release 1.3's (:doc:`layout_13`). It was built from a clean checkout of
``aa4851d`` (bench and documents only after ``79ae8ef``), which
:doc:`signoff_9` then signed off, and the working copy took that build.
Final DEF MD5 ``736b7735…``, final netlist ``839bda03…``.

A first build at ``aad3bac`` ended detailed routing with two end-of-line
keep-out violations on M2 at (38.98, 11.48) um, between the abutting pins of
an OAI31xp67 and the scan flop ``numerator[36]`` of engine 0's projection
unit. The same two were left by the first route and by every round of the
routed repair, and the router's advice (DRT-9984) was to give the pins room.
``make check-flow`` failed on it (``flow_drc = 2``). The whole sign-off run
on that build was stopped after eight groups had passed, once the cause was
known. ``flow/route_cleanup.tcl`` now reads the markers from the router's
report, moves the logic cells under them with every other cell locked, and
routes their nets again. In layout 14 it moved the one OAI31xp67:

.. code-block:: text

   Route cleanup: remap129739 (OAI31xp67_ASAP7_75t_SL) from 38286 11340 to 37476 11880
   Route cleanup: 1 cells moved, 5 nets routed again, 2 violations before and 0 after
   Clock trim: 28 leaf drivers swapped, sinks 492.9 to 533.7 ps
   Clock trim: clkbuf_6_1__f__038209_ drives a clock pin at 46.0 ps, now BUFx16f_ASAP7_75t_SL

The first build's netlist is the same as layout 14's (MD5 ``839bda03…``),
since the move changes no cell or connection.

RTL and synthesis
-----------------

Synthesis gives 178,624 cells (release 1.3: 180,767) and 35,853 registers,
four more than release 1.3: the chain in front of the clear of the count of
cut events. The synthesized and final netlists are proved equal to the RTL
(``make equivalence``, ``make pnr-equivalence``, exit 0). Synthesis read an
RTL with four more flip-flops and came out 2,143 cells smaller, so the
difference lies in how the solver's logic was mapped this time, not in the
change.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Layout 13 cells
     - Layout 13 um²
     - Layout 14 cells
     - Layout 14 um²
   * - Registers
     - 35,849
     - 13,392.7
     - 35,853
     - 13,392.2
   * - Logic and inverters from synthesis
     - 129,406
     - 14,356.2
     - 126,836
     - 14,209.4
   * - Clock gates
     - 1,326
     - 349.0
     - 1,326
     - 349.5
   * - Placement repair
     - 52,205
     - 3,694.6
     - 54,892
     - 3,873.2
   * - Timing repair
     - 29,192
     - 2,389.5
     - 28,422
     - 2,288.3
   * - Clock tree and SRAM clock buffers
     - 5,249
     - 1,049.4
     - 5,465
     - 1,108.2
   * - Hold repair
     - 20,662
     - 1,403.9
     - 19,315
     - 1,297.2
   * - Scan enable tree and other cells
     - 1,112
     - 116.0
     - 1,052
     - 109.5
   * - Port buffers and ties
     - 457
     - 29.7
     - 485
     - 30.5
   * - Spare cells
     - 3,728
     - 523.2
     - 3,792
     - 532.1
   * - Total standard cells
     - 279,186
     - 37,304.1
     - 277,438
     - 37,190.2

The classes are ``make cells-by-stage`` on each final layout. The area is
113.9 um² (0.3%) below release 1.3's and 1,346.4 um² above release 1.1's.
The spares (532.1 um²) and the clock cells that the room on the clock added
(406.5 um², against release 1.1's 701.7 um²) account for 938.6 um² of that,
and the other 407.8 um² (1.1%) stays listed as a miss in
``signoff/pending``. The spare stage placed 237 clusters.

Power
-----

``make check-power-ratio`` on the routed netlist, at the typical corner, sums
49.46 mW under load and 2.28 mW at idle over the instances of the power
report, 4.6% (its own figure lines print 50.0, 2.28 and 4.6%). Layout 13 read
49.13 and 2.52 mW. Full-load power rose 0.33 mW though the area fell, with
2.7% more routed wire by sign-off's count (1,693,220 um) and more placement
repair buffers. Idle leakage fell from 1.07 to 0.99 mW. The check ran alone
after sign-off, and its netlist build took 1,408 s.

.. code-block:: text

   power_classes: load:   total                      277438      49.458
   power_classes: idle:   total                      277438       2.282
   power_ratio: idle power is 4.6% of full load, within the 15% limit
   POWER RATIO PASS

Other checks
------------

.. code-block:: text

   check_clock_skew: slow skew 40.4 ps and transitions within the limits (worst 43.6 ps)
   check_clock_skew: fast skew 30.1 ps and transitions within the limits (worst 38.1 ps)
   spare_report: 3792 spares in 237 clusters, 35,853 registers within 24.8 um
   check_vt_mix: SLVT share 24.0% of the logic cells is within the 35% limit
   check_clock_layers: trunk wire on M6 and M7 99.11% of 827.7 um
   check_layout: 0 misses (outline frozen, 60.5% at the floorplan, 16 chains)
   check_flow: flow_setup = 0, flow_hold = 6.01, flow_drc = 0, met
   scan chains: 35841 flops on 16 chains, 474 spare flops off them
   CELLS BY STAGE PASS, SCAN SHIFT PASS, XPROP PASS, HANDOFF TIMING PASS

Global routing ended with no gcell edge short of tracks, and detailed
routing with no violation after the cleanup. The hand-off views (``make
views``) time at the slow corner to +7.5 ps setup and +17.6 ps hold, and at
the fast corner to +187.7 ps and +6.0 ps. The views session's worst setup
lies on a port path, which that session times against its reference
register. The hand-off files timed afresh, with the plain port numbers, read
+12.6 ps at the slow corner, between registers, and +38.5 ps to the outputs.
