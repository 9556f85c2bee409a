Layout 12: spare cells and clock room, release 1.2
===================================================

Layout 12 is ``make final`` at ``557f007``, the release 1.2 layout. It is
release 1.1's layout 11 (:doc:`layout_11`) with spare cells in its base
layers and a clock tree that leaves room for a metal-only change. The RTL,
the synthesized netlist, the constraints, the floorplan and the outline are
release 1.1's. It was built in the working copy in steps, placement first,
and then again from a clean checkout by :doc:`signoff_7`.

Spare cells
-----------

The spare stage runs after detailed placement, ahead of placement repair.
Its budget is 1.5% of the standard-cell area it finds, 232 clusters of the
2.245 um² kit. A lattice of 24 um Manhattan radius covers the 35,840
registers with 124 clusters, and the control units get 103 more. Each cluster
is legalized once and fixed.

.. code-block:: text

   Spare cells: kit of 2.245 um2, standard cells 34792.6 um2, budget 232 clusters
   Spare cells: 124 clusters cover the registers, 103 more for the control units
   Spare cells: 3632 cells in 227 clusters, 509.7 um2 (1.46% of the standard cells)
   spare_report: registers within 30 um: 35,840 registers, largest distance 24.3 um
   SPARE REPORT PASS

A first placement left every spare clock gate's clock pin on its cluster's
low tie, which the tree repair could not move: the tie nets are
``dont_touch``, and the router's database refused the move even with the
flag lifted on the net alone (ODB-0372, then ODB-0373 on the connection).
The gate's inputs now stay open until the tree stands, and the tree repair
lifts ``dont_touch`` through the timer's own command for the connection.

With the enable tied low, the timer sees a constant clock at the spare flops
(``-INF`` arrival), yet counts them as clocked: ``check_setup -no_clock``
lists none, and sign-off's ``constrained`` group passes (:doc:`signoff_7`). An
open gate delays its flops by about 35 ps at the slow corner, so the tree
repair taps each spare gate onto a tree net whose arrival leaves room for
that delay. The first tries tapped the nets between inferred clock gates
and their first buffers, whose edges then read 113 ps, and nets that also
fed an SRAM's buffer. The taps now go to the tree's own BUFx8 and larger
buffers within 40 um, one spare gate to a net and none on a net that feeds
an SRAM.

Clock room
----------

Layout 11's tree kept 0.6 ps of the 60 ps skew limit and 1.3 ps of the
50 ps transition limit at the slow corner. Four changes were made to the
tree's repair, each judged at the tree stage and on the routed extraction.

1. Clock gates are sized like the tree's buffers. The worst clock pin of
   layout 11 hung on an inferred ``ICGx1`` that drove a BUFx16f 9 um away at
   39 ps. A driver whose loads read over 36 ps takes the next size, in up
   to five rounds, since a stronger buffer loads its own driver more, and
   again after each later step. 64 gates became ``ICGx2``.
2. Late leaves first have the nearest driver above them that can grow
   strengthened. Strengthening a buffer slows its siblings, so the later
   rounds only delay: an early leaf that drives registers alone gets a copy
   of its driver between the driver and its registers (258 copies), until
   the registers lie within 34 ps on the placement's estimate. A first try
   used a BUFx4f there, whose edges at 16 flops read 59 ps.
3. The tree builder's own skew bound went from 50 to 35 ps.
4. The routed layout is trimmed on its own extraction. Against the routed
   extraction, the placement's estimate read each register 12.1 ps late on
   average, but between 2.1 ps early and 22.0 ps late (layout 12's first
   routed try), and the global route's estimate was no better (24.6 ps late,
   spread 13.9 to 35.0 ps). So after detailed routing, each leaf driver
   outside ±18 ps of the median sink arrival swaps its threshold voltage by
   one step. ASAP7's LVT, RVT and SLVT cells share one footprint and one set
   of pins, so no wire moves.

.. code-block:: text

   Clock repair: 145 tree buffers and clock gates strengthened
   Clock repair: 258 leaf delay buffers, 35 drivers strengthened for late leaves
   Clock repair: register arrivals 508.8 to 542.0 ps, target 522.8 ps
   Clock repair: 42 SRAM clock pins buffered, arrivals 515.4 to 549.9 ps
   Clock repair: 227 spare clock gates on gated branches, spare flops 509.5 to 537.2 ps with the gates open
   Clock repair: 22 tree buffers and clock gates strengthened after the taps
   Clock trim: round 1, sinks 486.9 to 539.7 ps, median 509.8 ps
   Clock trim: 77 leaf drivers swapped, sinks 491.9 to 534.7 ps

The skew check opens the spare gates in its own session, so that the 454
spare flops count as sinks at the arrival that a change would give them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``make check-clock-skew``
     - Layout 11
     - Layout 12
     - Aim
   * - Skew, slow corner
     - 59.4 ps
     - 44.2 ps
     - ≤ 50 ps
   * - Skew, fast corner
     - 37.7 ps
     - 39.4 ps
     - ≤ 50 ps
   * - Worst clock transition, slow corner
     - 48.7 ps
     - 42.2 ps
     - ≤ 45 ps
   * - Insertion delay, late, slow corner
     - 442.6 to 502.0 ps
     - 490.7 to 534.9 ps
     -
   * - Clock sinks
     - 35,472 registers, 42 SRAMs
     - 35,926 registers (454 spare), 42 SRAMs
     -

.. code-block:: text

   check_clock_skew: slow registers late arrival 490.7 to 529.7 ps
   check_clock_skew: slow srams late arrival 492.6 to 534.9 ps
   check_clock_skew: latest sink g_engine[3].u_engine.u_hits.g_bank[2].u_bank.u_macro/clk
   check_clock_skew: earliest sink spare_c176_flop_1/CLK
   check_clock_skew: 49780 clock pins, worst transition 42.2 ps at clkbuf_2_2__f__038856_/A
   check_clock_skew: slow skew 44.2 ps and transitions within the limits
   check_clock_skew: fast skew 39.4 ps and transitions within the limits

The insertion delay grew by about 40 ps, from the copies that delay the
early leaves and the tighter bound. Routing widened nothing here: the trim
sees the routed arrivals themselves.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Layout 11 cells
     - Layout 11 um²
     - Layout 12 cells
     - Layout 12 um²
   * - Registers
     - 35,840
     - 13,389.9
     - 35,840
     - 13,422.5
   * - Logic and inverters from synthesis
     - 130,343
     - 14,471.6
     - 131,505
     - 14,597.8
   * - Clock gates
     - 1,326
     - 348.0
     - 1,326
     - 348.9
   * - Placement repair
     - 53,603
     - 3,796.5
     - 54,813
     - 3,925.4
   * - Timing repair
     - 25,398
     - 2,017.7
     - 23,665
     - 1,872.9
   * - Clock tree and SRAM clock buffers
     - 3,584
     - 701.7
     - 5,169
     - 1,034.0
   * - Hold repair
     - 14,440
     - 972.5
     - 16,697
     - 1,149.5
   * - Scan enable tree and other cells
     - 1,082
     - 112.6
     - 1,074
     - 112.4
   * - Port buffers and ties
     - 502
     - 33.1
     - 501
     - 32.7
   * - Spare cells
     -
     -
     - 3,632
     - 509.7
   * - Total standard cells
     - 266,118
     - 35,843.8
     - 274,222
     - 37,005.8

The classes are ``make cells-by-stage`` on each final layout. The spares
(509.7 um²) and the clock cells that the room on the clock added (332.3 um²)
account for 841.9 um² of the 1,162.0 um² of growth. The other 320.1 um² is
hold repair (177.0 um², 2,257 more cells, as the new arrivals moved hold
margins) and the sizing of logic and registers by placement and timing
repair around the fixed spares (143.1 um² net). That is listed as a miss of
the aim in ``signoff/pending``.

Power
-----

``make check-power-ratio`` on layout 12 (the same command on the working
copy's build of it) ran the bench's workload and idle windows on the routed
netlist at the typical corner. The standard cells' power, summed over the
instances of ``report_power``, is 48.31 mW under load and 2.50 mW at idle,
5.2% (its own figures print 49.0 and 2.50 mW at the report's rounding).

.. code-block:: text

   FIGURE full_load_cell_power_mw 49.000     (layout 11: 45.000)
   FIGURE idle_cell_power_mw 2.500           (layout 11: 2.210)
   FIGURE idle_to_full_ratio 0.0510          (layout 11: 0.0491)
   POWER RATIO PASS
   load: clock tree below the root gates      14.816 mW (layout 11: 12.191)
   load: registers behind the root gates      13.156 mW (layout 11: 13.064)
   load: logic                                16.113 mW (layout 11: 15.851)
   load: SRAM clock buffers                    0.939 mW (layout 11: 0.966)
   idle: leakage, every class                  0.972 mW of 2.498 mW

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Standard cells by class, sum of instances
     - Layout 11 load (mW)
     - Layout 12 load (mW)
     - Layout 11 idle (mW)
     - Layout 12 idle (mW)
   * - Clock tree, SRAM clock buffers and leaf copies (``clkbuf*``,
       ``sram_clkbuf*``)
     - 14.293
     - 17.205
     - 0.944
     - 1.199
   * - Spare cells
     -
     - 0.027
     -
     - 0.003
   * - Every other standard cell
     - 30.681
     - 31.074
     - 1.262
     - 1.296
   * - Total
     - 44.974
     - 48.306
     - 2.206
     - 2.498

The plan allowed power to rise by the spares' leakage (0.003 mW) and the
added clock cells' power (2.912 mW under load, 0.255 mW at idle). The spare
clock gates' clock pins add 0.024 mW under load, since they toggle with
their branches, and nothing at idle. The other cells drew 0.393 mW more under
load, from the hold buffers and the sizing that the area table shows, so the
full-load power is 0.42 mW (0.9%) over the allowance, listed in
``signoff/pending``. The idle ratio stays far inside 15%.

Other checks
------------

.. code-block:: text

   Routed: Number of violations = 0, total wire length = 1618485 um (layout 11: 1591884 um)
   6_final_report: wns max 0.00, tns max 0.00, worst slack min 5.77
   check_layout: 0 misses (454 spare flops off the chains, each on its ties)
   CELLS BY STAGE PASS: every cell drives a load or a port, but 3,178 exempt ones
   CLOCK LAYERS PASS: 99.43% of the trunk on M6 and M7, no wire below M6
   VT MIX PASS: SLVT 22.3% of the logic cells
   SPARE REPORT PASS: 3,632 spares in 227 clusters as listed, every input on its own ties
   eqcheck: EQUIVALENT (exit 0), final netlist against the RTL
   SCAN SHIFT PASS: 16 chains, 35,828 flops, 454 listed spare flops off the chains
   XPROP PASS (the RTL and the final netlist)
   VIEWS PASS, HANDOFF TIMING PASS (slow +14.4 ps setup and hold, fast +222.0 ps setup, +5.8 ps hold)

``make views`` first failed its hand-off timing check on this layout: the
timer lists the clock pins of the 454 spare flops as unclocked in both modes,
and the shift mode, which no views session times, may leave nothing open.
The check now lets exactly the flops of the spare list stand open, and still
fails without the list (``ddbfda4``).

The same pins failed sign-off's ``constrained`` group in CI's early run on
the placed design, where the spare clock gates' inputs still wait open. On
the tree stage's DEF, with every spare gate on a gated branch and its
enables tied, all 19 items pass, so CI's early run now judges that stage
(``make early-tree``, ``3890431``).

The checks were run on the working copy's build of layout 12, whose final
DEF and netlist have the MD5 sums of the clean checkout's (``9aea4071…`` and
``fe2b4938…``).

.. image:: ../doc/images/routed_1_2.png

