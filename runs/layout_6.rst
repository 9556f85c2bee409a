Layout 6: closed on the handed-off extraction
=============================================

The layout of commit ``a9e5cd7``: the RTL with the ``SNAPSHOT`` fix, the
grade's late derates compounded, the port budgets' reference register chosen
on wires, setup repair aimed at +10 ps, the tie cells of the clock gates
removed, the output registers held by their pins, and a tree aimed at 35 ps of
clock slew. This record covers the why of each change and the figures before
and after. The whole sign-off run on this layout is :doc:`signoff_4`.

Why the hand-off view missed setup
----------------------------------

On :doc:`layout_5` the slow view session read −5.8 ps of setup where sign-off
read +10.2 ps. The two reported different paths, and three effects added up.
Each was measured by timing the same routed layout with one thing changed at a
time, in the router's timer unless stated.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Session, layout 5
     - ``trk_tdata[117]`` output
     - ``chi_2[13]`` in engine 3
     - Worst
   * - Views session: slow libraries, constraints read before the SPEF
     - −5.8 ps
     - +3.5 ps
     - −5.8 ps
   * - The same with the SPEF read first
     - +6.9 ps
     - +3.5 ps
     - +3.5 ps
   * - The views session on sign-off's SPEF, constraints first
     - −8.3 ps
     - +9.9 ps
     - −8.3 ps
   * - Sign-off (its own timer and SPEF)
     - +74.9 ps
     - +10.2 ps
     - +10.2 ps

* The reference register. The port budgets count from the register nearest
  the mean clock arrival, and the constraints choose it as they are read.
  Read before any wires, they chose ``held_z_sums[32]`` of engine 5, whose
  capture arrival and reconvergence credit set the outputs 12.7 ps tighter
  than ``kept_word[0][117]`` of engine 2, the choice on the extracted wires.
  The flow had made the same early choice at the clock tree, and kept it in
  every later stage.
* The extraction. On the same DEF, rules file and via resistances, the
  router's extraction reads 285.7 pF of wire capacitance over 309,521 nets,
  and sign-off's 261.1 pF (median net 1.17 times sign-off's), with 2% less
  resistance. On the 24 nets of the ``chi_2[13]`` path it reads 9.8 fF
  against 8.5 fF, which costs that path 6.4 ps.
* The timer. For an output budget counted from a reference register,
  sign-off's timer takes that register's late arrival without reconvergence
  credit, and the router's takes its early arrival with the credit. On
  ``trk_tdata[117]`` that makes sign-off 68 ps looser on the same wires. Inputs
  are timed alike by both.

The router's reading is the stricter in both, so a layout that meets timing
on the handed-off SPEF in the router meets it in sign-off too.

Fixes
-----

The tree repair sources the constraints again once the placement's wires are
estimated, the stage reports once the SPEF is read, and the views sessions
read the SPEF first. Setup repair aims at +10 ps (``SETUP_SLACK_MARGIN``), to
absorb the router's heavier extraction. The margin came from sizing and Vt:
SLVT rose from 16.9% to 21.9% of the logic cells, and area by 0.4%.

The first build of these changes at ``2245c81`` met timing (flow setup
+25.5 ps, hold +9.3 ps) but read 66.5 ps of clock skew and 52.8 ps of clock
transition at the slow corner. A build without the output-register strip read
69.8 ps, so the strip was not the cause. The tree builder had built 44.5 ps of
skew of its own and warned that routing might add 32.6 ps. A BUFx4 at a leaf
drove 40 um of wire. The tree now takes only BUFx12f and BUFx8, aiming at
35 ps of slew (``tools/pnr.mk``), and builds 32.4 ps of its own skew. Aiming
at 30 ps of skew as well gave 66.1 ps after routing and 60 ps more insertion,
so that was left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, final layout
     - Layout 5
     - ``2245c81``
     - Layout 6
   * - Flow setup, worst register path
     - +3.5 ps
     - +25.5 ps
     - +22.9 ps
   * - Flow hold, fast
     - +7.7 ps
     - +9.3 ps
     - +8.4 ps
   * - Views session, slow: setup, hold
     - −5.8 ps, +20.0 ps
     - +25.5 ps, +15.7 ps
     - +22.8 ps, +20.1 ps
   * - Views session, fast: setup, hold
     - +160.2 ps, +7.7 ps
     - +214.6 ps, +9.3 ps
     - +207.1 ps, +8.4 ps
   * - Clock skew, slow, fast
     - 52.1 ps, 33.4 ps
     - 66.5 ps, 42.7 ps
     - 51.4 ps, 37.9 ps
   * - Worst clock transition, slow
     - 47.5 ps
     - 52.8 ps
     - 48.6 ps
   * - Insertion delay, slow (late)
     - 459.5 to 511.6 ps
     - 432.5 to 499.0 ps
     - 451.5 to 502.9 ps
   * - Area, utilization
     - 64,865 um², 72%
     - 64,929 um², 72%
     - 65,114 um², 72%
   * - SLVT share of logic cells
     - 16.9%
     - 20.0%
     - 21.9%
   * - Router violations
     - 0
     - 0
     - 0

Worst paths after
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout 6, slow corner, setup
     - Router, handed-off SPEF
     - Sign-off, its own SPEF
   * - Worst path
     - +22.8 ps, engine 2 ``low_product_2[24]``
     - +29.2 ps, the same endpoint
   * - Worst output port
     - +22.3 ps, ``trk_tdata[110]``, against the mean
     - +125.3 ps, ``trk_tdata[110]``, against a reference register
   * - Worst input port
     - +27.3 ps, ``cand_tvalid``
     - +34.8 ps, ``cand_tvalid``
   * - Engine 3 ``chi_2[13]``, the worst path of layout 5
     - +72.6 ps
     - +80.0 ps

Placement by unit
-----------------

``make placement-units`` counts the placed layout by unit. Before the output
strip, the south band held engine logic and repair buffers and 7 of the 146
output registers, which sat up to 242 um from their pins (layout 5). The egress
FIFOs and merge sit where the six engine buses meet, and stay there. The
output registers are now in the 5.4 um strip by their pins.

.. code-block:: text

   South band, y 1.08 to 54.00 um: 72847 cells, 9444.6 um2 of cells in 17457.6 um2 (54.1%)
   unit                          cells   area um2    share  of the unit
   g_engine[2]                   23492     3496.1    37.0%        80.3%
   g_engine[3]                   22718     3323.7    35.2%        76.3%
   repair buffers                19051     1310.2    13.9%        22.2%
   g_engine[5]                    2519      448.6     4.8%        10.3%
   u_config_sync                  1543      276.7     2.9%        40.4%
   g_engine[0]                    1140      244.2     2.6%         5.6%
   u_egress.trk_*                  514       80.2     0.8%        87.4%
   u_egress.skid_*                 322       67.2     0.7%        22.9%
   u_apb_regs                      445       57.5     0.6%        19.1%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wire from the pin to the first cell
     - Layout 5
     - Layout 6
   * - ``trk_*``, 147 ports, routed, total and longest
     - 27,140 um, 250 um
     - 1,673 um, 25 um
   * - ``apb_*``, 82 ports, routed, total
     - 13,343 um
     - 4,390 um

The picture in ``doc/images/placement_units.png`` is drawn by
``scripts/unit_picture.py`` from the placed DEF of ``2245c81``, whose
placement layout 6 keeps (only the clock tree changed after it).

Own checks
----------

.. code-block:: text

   make check-clock-skew   slow: skew 51.4 ps, insertion 451.5 to 502.9 ps, transition 48.6 ps, PASS
                           fast: skew 37.9 ps, insertion 262.8 to 300.7 ps, transition 38.2 ps, PASS
   make check-clock-layers 99.25% of 860.3 um of trunk on M6 and M7, none below past 0.5 um, PASS
   make check-vt-mix       SLVT 21.9% of the logic cells, PASS
   make pnr-check          0 misses, the output registers within 5.4 um of the south edge
   make check-flow         setup met, hold +8.37 ps, 0 router violations
   make pnr-equivalence    exit 0, equivalent from both resets, scan held off
   make scan-sim           16 chains, 0 mismatches, SCAN SHIFT PASS
   make xprop-sim          RTL and final netlist: 0 unknown control outputs, XPROP PASS
   make views              VIEWS PASS, HANDOFF TIMING PASS
   make check-power-ratio  load window 1374 to 36403 ns: 48.000 mW of standard cells
                           idle window 36405 to 58221 ns: 5.290 mW
                           FIGURE idle_to_full_ratio 0.1102, POWER RATIO PASS
