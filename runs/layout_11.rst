Layout 11: transitions with test_mode free, release 1.1
=======================================================

Layout 11 is ``make final`` at ``7efa33d``, the release 1.1 layout. It is
layout 10 (:doc:`layout_9`) with one stage added after the global route.

What layout 10 left
-------------------

Sign-off's electrical group failed layout 10 on the 10 pins of one net,
``net102955``, at every corner and in both modes (:doc:`signoff_5`), worst
247.9 ps at the slow corner against 90 ps. The net belongs to the
configuration registers' logic; its driver, ``rebuffer102971``, was an
HB1xp67 driving nine loads over about 20 um.

The router's timer read that net as a constant. With the case analysis of the
layout's constraints (``test_mode`` at 0), ``report_disabled_edges`` lists
the arcs from ``_264577_`` into ``rebuffer1866``, which feeds
``rebuffer102971``, as constant, and ``report_checks -through
rebuffer102971/Y`` finds no path. With ``test_mode``'s case analysis lifted
on layout 10's routed database and extraction, the limits report lists that
net alone (the driver and its nine loads at 258.5 ps), and nothing more with
``scan_en``'s lifted too. No repair of the flow sizes a constant net's driver,
and the sizing of all cells for slack and area before detailed routing is free
to shrink it.

A first try repaired the limits with ``test_mode`` free at the end of
placement repair, before setup repair. Setup repair, which sizes all cells,
then left 66 pins over the limits with ``test_mode`` free at placement, so
the repair went to the last place where all cells are sized: after the global
route. ``flow/grt_repair.tcl`` lifts the case analysis on ``test_mode``,
repairs transitions and loads, routes the changed nets again, restores the
case analysis and writes the guides again. Placement and the clock tree are
those of layout 10, cell for cell.

.. code-block:: text

   Repair after global route: limits with test_mode free
     rebuffer102971/Y ... 232.87 ps, and its 9 loads (limit 90 ps)
     clkbuf_0__038224_/A 50.07 ps, clockgate$_9/GCLK 50.05 ps (limit 50 ps, the global route's estimate)
   RSZ-0034 Found 1 slew violations.  RSZ-0039 Resized 10 instances.  RSZ-0038 Inserted 4 buffers in 4 nets.
   Repair after global route: limits with test_mode free, repaired
     clkbuf_0__038224_/A 50.07 ps, clockgate$_9/GCLK 50.05 ps

``rebuffer102971`` is now a BUFx2 (SLVT). The two clock pins at 50.07 ps on
the global route's estimate are not repaired by this stage, since repair does
not size the tree; on the router's extraction the final report lists no pin
over a limit, with ``test_mode`` held or free, and the project's skew check
reads the worst clock transition at 48.7 ps on that same pin.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Layout 10 cells
     - Layout 10 um²
     - Layout 11 cells
     - Layout 11 um²
   * - Registers
     - 35,840
     - 13,389.9
     - 35,840
     - 13,389.9
   * - Logic and inverters from synthesis
     - 130,343
     - 14,472.2
     - 130,343
     - 14,471.6
   * - Clock gates
     - 1,326
     - 348.0
     - 1,326
     - 348.0
   * - Placement repair
     - 53,599
     - 3,796.1
     - 53,603
     - 3,796.5
   * - Timing repair
     - 25,398
     - 2,018.1
     - 25,398
     - 2,017.7
   * - Clock tree and SRAM clock buffers
     - 3,584
     - 701.7
     - 3,584
     - 701.7
   * - Hold repair
     - 14,440
     - 972.5
     - 14,440
     - 972.5
   * - Scan enable tree and other cells
     - 1,082
     - 112.6
     - 1,082
     - 112.6
   * - Port buffers and ties
     - 502
     - 33.1
     - 502
     - 33.1
   * - Total standard cells
     - 266,114
     - 35,844.4
     - 266,118
     - 35,843.8

The classes are ``make cells-by-stage`` on each final layout. Release 1.0
held 292,767 cells of 38,882.5 um², so layout 11 is 9.1% fewer cells and
7.8% less standard-cell area.

.. code-block:: text

   Routed: setup slack 7.961, total 0.000, hold slack 5.232, pins at or over limits 0
   6_final_report: wns max 0.00, tns max 0.00, worst slack min 5.22; no pin over a limit,
     with test_mode held or free
   Total wire length = 1591884 um (layout 10: 1591861 um, release 1.0: 1687540 um)
   Number of violations = 0 (detailed routing)
   check_layout: utilization at floorplan 60.6% of 90672 um2, 62.6% at the RTL freeze; 0 misses
   CELLS BY STAGE PASS: every cell drives a load or a port
   eqcheck: EQUIVALENT (exit 0), final netlist against the RTL
   check_clock_skew: slow registers late arrival 442.6 to 502.0 ps, srams 452.5 to 490.3 ps
   check_clock_skew: slow: worst transition 48.7 ps; CLOCK SKEW PASS, skew 59.4 ps
   check_clock_skew: fast: skew 37.7 ps, worst transition 36.5 ps; CLOCK SKEW PASS
   CLOCK LAYERS PASS, VT MIX PASS (SLVT 24.0% of the logic cells)

The final DEF and netlist of the fresh clone of the whole sign-off run
(:doc:`signoff_6`) have the same MD5 sums as the working copy's
(``706dc387…`` and ``89fe33dd…``), so the figures here are that run's layout.

The slow corner's skew came out 2.6 ps wider than layout 10's on the same
tree, from the routing of the clock nets alone: the earliest register
(``u_egress.trk_tdata[15]``) arrives 0.8 ps earlier and the latest 1.8 ps
later. It keeps 0.6 ps in hand of the 60 ps limit. That margin is listed as a
weakness in the README; the tree's repair aims at the registers' arrival
window on the placement's estimate, which does not see the routing's spread.

Other checks of layout 11
-------------------------

Run on the rebuilt layout of :doc:`signoff_6` (the same final DEF and
netlist), in the working copy:

.. code-block:: text

   make scan-sim      35828 flops on 16 chains; every chain 0 mismatches; SCAN SHIFT PASS
   make xprop-sim     RTL and final netlist: 812 core cycles checked, 0 unknown outputs; XPROP PASS
   make views         VIEWS PASS, HANDOFF TIMING PASS
                      slow: setup +14.9 ps, hold +16.9 ps; fast: setup +208.3 ps, hold +5.2 ps
                      every functional port path within 0.001 ps of the views session's
   check-clock-layers 830.2 um of trunk, 99.57% on M6 and M7, none below M6 past 0.5 um
   untimed_registers  shift mode, slow corner, OpenROAD 26Q2: 63,652 endpoints untimed
                      (as on layout 10); functional mode: 1 (u_core_reset.meta)

The figures of the views are in the integration notes.

Power of layout 11 (``make check-power-ratio``, typical corner, the bench's
workload and idle windows, on the routed netlist and extraction; 1,220 s to
build the netlist bench and 693 s to simulate both windows):

.. code-block:: text

   power_ratio: load: standard cells 45.000 mW (sequential 13.600, combinational 16.400, clock 14.900)
   power_ratio: idle: standard cells 2.210 mW (sequential 0.263, combinational 0.977, clock 0.965)
   FIGURE full_load_cell_power_mw 45.000     (release 1.0: 48.000; layout 10: 45.000)
   FIGURE idle_cell_power_mw 2.210           (release 1.0: 5.290; layout 10: 2.210)
   FIGURE idle_to_full_ratio 0.0491          (release 1.0: 0.1102)
   POWER RATIO PASS
   load: clock tree below the root gates      12.191 mW (layout 10: 12.197)
   load: registers behind the root gates      13.064 mW
   load: logic                                15.851 mW (layout 10: 15.857)
   load: SRAM clock buffers                    0.966 mW
   idle: leakage, every class                  0.928 mW of 2.206 mW

The repair's four buffers and ten resized cells move no figure at the tool's
rounding: full-load power stays 6.3% below release 1.0, against the aim of
15%, and idle power 58% below.

.. image:: ../doc/images/routed_1_1.png
   :alt: Layout 11, routed

The picture is drawn from layout 11's final DEF by ``scripts/layout_picture.py``
(``make final`` writes it as ``build/pnr/final.png``), here at half its size.
