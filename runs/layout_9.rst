Layouts 9 and 10: clock tree, reset hold and reset crossing closed, release 1.1
===============================================================================

The release 1.1 RTL with the flow of :doc:`layout_7`'s layout 8 (scan enable
tree left to repair), and three changes aimed at the misses that layout 7
left: hold from ``apb_presetn`` into the APB side's reset synchronizer is
checked in the functional constraints, so that repair pads it; tree buffers
whose loads read over 40 ps on the placement's estimate take the next drive
strength; and SRAMs still more than 8 ps before the median register get a
delay buffer ahead of their clock buffer (doc/floorplan.rst, Clock tree).
``make final`` at commit ``5e12e7a``; the floorplan, outline, pins, grid and
tree settings are release 1.0's.

What layout 8 showed
--------------------

The project's clock check on layout 8 (router's extraction, slow corner):

.. code-block:: text

   check_clock_skew: slow registers late arrival 462.0 to 510.8 ps
   check_clock_skew: slow srams late arrival 450.8 to 513.9 ps
   check_clock_skew: slow: skew 63.1 ps over 60 ps, 9 clock pins over 50.0 ps of transition
   check_clock_skew: 45474 clock pins, worst transition 57.1 ps at clkbuf_leaf_2__039383_/A

Each SRAM clock buffer sat on a net of its engine's gated branch, and the
engine's registers hang one inferred clock gate further down. For 15 of the
42 SRAMs the latest net of that branch within reach was a leaf net, whose
arrival plus the buffer came 10 to 35 ps before the register median. The
slow clock pins were all inputs of leaf buffers below inferred clock gates,
driven by a first-level BUFx8 or BUFx12f over 70 to 150 um: those drivers'
outputs read 40 to 48 ps already, the placement's estimate 43 to 45 ps at the
loads, and the router's extraction 50 to 57 ps.

The shift-mode hold miss at ``u_apb_reset.meta`` read −63.9 ps on layout 8
once the functional constraints checked it (the data arrives through one
inverter 9 ps after the tester's edge, and the synchronizer is clocked 47 ps
after the mean arrival of ``apb_pclk``).

Trials at the clock tree stage
------------------------------

From layout 8's placement, judged at the tree stage:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Trial
     - Hold buffers
     - SRAM arrivals (estimate)
   * - Layout 8
     - 8,485
     - 468.9 to 534.4 ps, target 494.8
   * - Stronger tree buffers, SRAM delay buffers, hold checked from both
       reset ports
     - 16,658
     - 468.9 to 516.8 ps, target 495.3
   * - The same, hold from ``apb_presetn`` alone, only delayed SRAMs
       tapped again
     - 8,757
     - 488.7 to 534.4 ps, target 495.3

Checking hold from ``core_rst_n`` the same way nearly doubled hold repair: in
the functional constraints that port reaches thousands of registers through
the reset bypass logic that only ``test_mode`` opens, and repair padded those
paths deep in the logic (4,943 hold buffers on A pins alone). It was dropped;
``core_rst_n`` keeps its unchecked hold, and its synchronizer met hold in the
shift mode on layouts 7 and 8. The first trial also re-tapped every SRAM in
each delay round, which moved engine 0's lists SRAM off its net and left it
26 ps early; only the delayed chains are tapped again now. One SRAM (engine
3's hit bank 3) stays about 39 ps late at the tree stage, since no earlier
net of its branch lies within 80 um.

Layout 9
--------

Cells of the final layout by stage (``make cells-by-stage``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 1.0 cells
     - 1.0 um²
     - Layout 9 cells
     - Layout 9 um²
   * - Registers
     - 39,998
     - 14,837.7
     - 35,840
     - 13,357.3
   * - Logic and inverters from synthesis
     - 136,467
     - 14,832.0
     - 128,221
     - 14,291.9
   * - Clock gates
     - 1,324
     - 347.5
     - 1,326
     - 348.0
   * - Placement repair
     - 68,795
     - 5,045.2
     - 59,251
     - 4,285.4
   * - Timing repair
     - 18,155
     - 1,442.3
     - 25,173
     - 2,073.3
   * - Clock tree and SRAM clock buffers
     - 3,737
     - 730.1
     - 3,631
     - 707.4
   * - Hold repair
     - 23,775
     - 1,614.9
     - 16,670
     - 1,111.2
   * - Scan enable tree and other cells
     - in placement repair
     -
     - 1,262
     - 129.8
   * - Port buffers and ties
     - 516
     - 32.7
     - 498
     - 31.6
   * - Total standard cells
     - 292,767
     - 38,882.5
     - 271,872
     - 36,336.0

.. code-block:: text

   Clock repair: 37 tree buffers strengthened
   Clock repair: register arrivals 460.7 to 499.0 ps, target 476.0 ps
   Clock repair: round 1, 18 SRAMs early, delayed
   Clock repair: 42 SRAM clock pins buffered, arrivals 469.1 to 506.6 ps
   CTS-0901 Latency 424.3 - 458.6 ps, skew 34.2 ps, wire 93758 um
   Routed: setup slack -0.970, total -0.970, hold slack 6.360, pins at or over limits 0
   Round 1 kept: setup slack 9.476, total 0.000, hold slack 6.535, pins at or over limits 0
   6_final_report: wns max 0.00, tns max 0.00, worst slack min 6.54
   Total wire length = 1623949 um (layout 7: 1655065 um, release 1.0: 1687540 um)
   Number of violations = 0 (detailed routing)
   check_layout: utilization at floorplan 60.7% of 90672 um2, 62.6% at the RTL freeze
   CELLS BY STAGE PASS: every cell drives a load or a port
   eqcheck: EQUIVALENT (exit 0), final netlist against the RTL
   CLOCK LAYERS PASS, VT MIX PASS (SLVT 26.4% of the logic cells)

The standard-cell area is 6.5% below release 1.0 and the cell count 7.1%,
against the aim of 15%. Against layout 8 (36,117.2 um², same netlist) the
area grew by 219 um², mostly in hold repair: 14,889 hold buffers on layout 8,
16,670 here. At the tree stage the two differ by 49 (8,470 and 8,519). The
rest came after routing: layout 8's routed design read +13.1 ps of setup and
its repair made no change, while layout 9's read −1.0 ps, so its repair ran a
round, and in that round it also padded 1,914 endpoints whose hold it judged
too narrow for coupling and variation (RSZ-9495), with 1,740 hold buffers.
The 18 delay buffers and 37 stronger tree buffers add a few um². Layout
7's 8.1% had kept the scan enable tree out of repair, which broke the 90 ps
slew limit on 38,408 pins, so it is no candidate.

The project's own checks on this layout:

.. code-block:: text

   check_clock_skew: slow registers late arrival 440.5 to 498.9 ps
   check_clock_skew: slow srams late arrival 442.8 to 488.9 ps
   check_clock_skew: 45796 clock pins, worst transition 49.7 ps at clkbuf_2_0__f__039240_/A
   check_clock_skew: slow skew 58.4 ps and transitions within the limits
   check_clock_skew: fast skew 35.0 ps and transitions within the limits
   scan shift: chain 15, length 362, inverted 0: 0 mismatches
   SCAN SHIFT PASS
   XPROP PASS (the RTL and the final netlist)

Skew and clock transition now pass at both corners, with thin margins at the
slow corner: 1.6 ps of skew and 0.3 ps of transition. The skew is now the
registers' own spread (``u_egress.trk_tlast`` earliest, a fit store's write
word latest); the SRAMs lie inside it.

Power of layout 9 (``make check-power-ratio``, typical corner):

.. code-block:: text

   power_ratio: load: standard cells 47.000 mW (sequential 13.600, combinational 17.800, clock 15.300)
   power_ratio: idle: standard cells 2.160 mW (sequential 0.265, combinational 1.100, clock 0.795)
   power_classes: load:   clock tree below the root gates    3324 cells  12.698 mW (layout 7: 11.355)
   power_classes: load:   registers behind the root gates   33512 cells  13.010 mW (layout 7: 12.916)
   power_classes: load:   SRAM clock buffers                   60 cells   0.978 mW
   POWER RATIO PASS

Layout 10: the reset crossing
-----------------------------

The whole sign-off run of layout 9 (``make signoff`` in a fresh clone of
``708143c``, stopped once it had failed) passed lock, size, design, bench,
structure, coverage, placement, grid and equiv, and failed crossings:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 364 s
     fail reset/core_rst_n: core_rst_n reaches g_engine[0].u_engine.u_arithmetic_gate.u_icg.ENA,
       which is no flip-flop, ... and 2377 more

Synthesis of the release 1.1 RTL had merged the reset synchronizer's test
bypass and the held reset into one AO222 whose third term (pin and held reset)
is the redundant term of a hazard-free multiplexer. With ``test_mode`` held at
0 that term changes no output, but the pin still reached it, and through it
every register that the reset clears (3,329 in the check's list). Release 1.0's
synthesis had built it without that term. The bypass now passes a gate of its
own on a kept wire (``rtl/reset_sync.sv``, commit ``c432759``, listed in
:doc:`rtl_freeze`); in the synthesized netlist the timer then traces
``core_rst_n`` only to ``u_core_reset.meta`` and to that gate, whose output the
case analysis holds at 0. The locked bench, coverage and mutants passed on the
new RTL (``signoff run ... --only design,bench,coverage,mutants``), with the
survivors 22 and 97 as before.

Layout 10 is ``make final`` at ``c432759``, the release 1.1 layout, built in
the fresh clone of the whole run (:doc:`signoff_5`) and copied into the
working copy for the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 1.0 cells
     - 1.0 um²
     - Layout 10 cells
     - Layout 10 um²
   * - Registers
     - 39,998
     - 14,837.7
     - 35,840
     - 13,389.9
   * - Logic and inverters from synthesis
     - 136,467
     - 14,832.0
     - 130,343
     - 14,472.2
   * - Clock gates
     - 1,324
     - 347.5
     - 1,326
     - 348.0
   * - Placement repair
     - 68,795
     - 5,045.2
     - 53,599
     - 3,796.1
   * - Timing repair
     - 18,155
     - 1,442.3
     - 25,398
     - 2,018.1
   * - Clock tree and SRAM clock buffers
     - 3,737
     - 730.1
     - 3,584
     - 701.7
   * - Hold repair
     - 23,775
     - 1,614.9
     - 14,440
     - 972.5
   * - Scan enable tree and other cells
     - in placement repair
     -
     - 1,082
     - 112.6
   * - Port buffers and ties
     - 516
     - 32.7
     - 502
     - 33.1
   * - Total standard cells
     - 292,767
     - 38,882.5
     - 266,114
     - 35,844.4

.. code-block:: text

   Clock repair: 44 tree buffers strengthened
   Clock repair: register arrivals 459.6 to 505.5 ps, target 481.4 ps
   Clock repair: round 1, 19 SRAMs early, delayed
   Clock repair: 42 SRAM clock pins buffered, arrivals 473.9 to 509.2 ps
   CTS-0901 Latency 432.5 - 463.4 ps, skew 31.0 ps, wire 89627 um
   Routed: setup slack 8.689, total 0.000, hold slack 5.089, pins at or over limits 0
   6_final_report: wns max 0.00, tns max 0.00, worst slack min 5.08
   Total wire length = 1591861 um (layout 9: 1623949 um, release 1.0: 1687540 um)
   Number of violations = 0 (detailed routing)
   check_layout: utilization at floorplan 60.6% of 90672 um2, 62.6% at the RTL freeze
   CELLS BY STAGE PASS: every cell drives a load or a port
   eqcheck: EQUIVALENT (exit 0), final netlist against the RTL
   check_clock_skew: slow registers late arrival 443.4 to 500.2 ps, srams 453.0 to 491.4 ps
   check_clock_skew: slow: worst transition 48.7 ps; CLOCK SKEW PASS, skew 56.8 ps
   check_clock_skew: fast: skew 40.6 ps, worst transition 37.1 ps; CLOCK SKEW PASS
   CLOCK LAYERS PASS, VT MIX PASS (SLVT 24.0% of the logic cells)
   SCAN SHIFT PASS, XPROP PASS (the RTL and the final netlist)

.. image:: ../doc/images/routed_1_1.png
   :alt: Layout 10, routed

The picture is drawn from layout 10's final DEF by ``scripts/layout_picture.py``
(``make final`` writes it as ``build/pnr/final.png``), here at half its size.

The standard-cell area is 7.8% below release 1.0 and the cell count 9.1%,
against the aim of 15%. The router's repair after routing read +8.7 ps of
setup and made no round, so the narrow-hold padding of layout 9 did not
happen here (14,440 hold buffers against 16,670). Skew and clock transition
pass at both corners; the slow corner keeps 3.2 ps of skew and 1.3 ps of
transition in hand.

Power of layout 10 (``make check-power-ratio``, typical corner, the bench's
workload and idle windows):

.. code-block:: text

   FIGURE full_load_cell_power_mw 45.000     (release 1.0: 48.000; layout 9: 47.000)
   FIGURE idle_cell_power_mw 2.210           (release 1.0: 5.290)
   FIGURE idle_to_full_ratio 0.0491          (release 1.0: 0.1102)
   POWER RATIO PASS
   load: clock tree below the root gates      12.197 mW (layout 7: 11.355, layout 9: 12.698)
   load: registers behind the root gates      13.064 mW
   load: logic                                15.857 mW
   load: SRAM clock buffers                    0.967 mW
   idle: leakage, every class                  0.928 mW of 2.205 mW

Full-load power is 6.3% below release 1.0 and idle power 58% below, against
the aim of 15% for full load. The clock tree below the root gates draws
0.8 mW more than on layout 7, of which the stronger tree buffers and the SRAM
delay buffers are a part; the rest follows the tree that each placement
gets, which was not traced further.

Sign-off's slack group passed on layout 10 and its electrical group failed on
10 pins of one net (:doc:`signoff_5`); the whole run was stopped before it
ended.
