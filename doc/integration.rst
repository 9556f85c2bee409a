Integration notes
=================

These notes are for you if you place ``ambiguity_solver`` in the event-filter
accelerator. Four copies are planned, one per detector quadrant, each behind
its track finders. The block is one flat hard macro with its own power grid up
to M9.

Hand-off views
--------------

``make views`` gathers the views of the final layout in ``build/views/`` and
checks them with ``scripts/check_views.py``. It never rebuilds the layout: it
copies the routed files out of ``build/pnr`` at once and makes the rest from
those copies. None of these files is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - View
     - File
     - Made by
   * - GDS
     - ``ambiguity_solver.gds``
     - A copy of ``build/pnr/final.gds``.
   * - LEF abstract
     - ``ambiguity_solver.lef``
     - The router's abstract writer, with every layer in use blocked over the
       whole die, in the slow session.
   * - Netlist
     - ``ambiguity_solver.v``
     - A copy of the final netlist ``6_final.v``.
   * - SPEF
     - ``ambiguity_solver.spef``
     - A copy of ``6_final.spef``. The flow extracts once, with the kit's
       single set of rules, so this one file serves both corners.
   * - SDC, functional and scan shift
     - ``ambiguity_solver_func.sdc``, ``ambiguity_solver_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` with
       ``constraints/long_life_grade.tcl`` written in, as synthesis writes it
       for the router. Both still source ``/opt/signoff/sdc.tcl`` for the
       port budgets.
   * - Liberty, slow and fast
     - ``ambiguity_solver_slow.lib``, ``ambiguity_solver_fast.lib``
     - The router's timing model of the functional mode, one session for each
       corner with only that corner's libraries loaded, on the extracted
       wires, from the functional SDC without its ``set_driving_cell`` line.

Each timing view holds the long-life grade's derates already. Don't derate the
block's cell again at the top. The views leave out the exceptions that name
pins inside the block, which are the crossing bounds between the two clocks.

The figures below come from ``make views`` at ``88c8c91`` on 22 December 2026,
on the layout that ``make final`` wrote at 13:59 UTC (netlist MD5
``42bf0720``), from a tree at ``48ae0a7`` with a clock tree script not yet
committed. Clock-to-output is the first entry of each table, at the lightest
load. The slow session's setup miss is that layout's, seen in the functional
mode on the extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - Worst setup slack in the session
     - **-8.1 ps**
     - +159.8 ps
   * - Worst hold slack in the session
     - +17.9 ps
     - +4.1 ps
   * - Clock-to-output, late, ``core_clk``
     - 573.2 to 775.5 ps
     - 324.0 to 417.5 ps
   * - Clock-to-output, late, ``apb_pclk``
     - 384.3 to 821.4 ps
     - 206.0 to 421.9 ps
   * - Least period, ``core_clk`` and ``apb_pclk``
     - 897.8 ps and 1,473.9 ps
     - 516.3 ps and 724.8 ps

The check found all 464 port bits of the netlist as pins of the abstract and of
both timing views, both clocks as clock pins, and every one of the 396
clock-to-output arcs of the fast view 39 to 49% below the slow one. It fails a
fast figure within 5% of the slow one.

Two trials on the layout of 13:16 UTC, at ``48ae0a7``, show what the sessions
guard against. A fast view written in one session with both corners loaded
kept the fast clock-to-output, but took the slow least periods, 892.2 and
1,481.2 ps, and the check failed it. A fast view written from the SDC with the
driving cells came out the same, byte for byte, as the one without, so in that
run the driving cell cost nothing.

Clocks
------

``core_clk`` is the DDR5-4400 controller clock in 1:2 gear, 909 ps. Bring it in
at the middle of the west edge. ``apb_pclk`` is 10 ns and asynchronous to it.
In scan shift both run at 10 ns. The port budgets count from the mean clock
arrival at the block's registers, so the block's insertion delay is part of
your clock balancing and not of the port budgets.

Resets
------

Both resets are asynchronous inputs, synchronized inside. Hold ``core_rst_n``
low for at least 16 ``core_clk`` cycles and ``apb_presetn`` for at least 4
``apb_pclk`` cycles, with both clocks running. Either reset can be applied
alone. The track finders and the host DMA need no reset when the block is
reset: the block finds the next whole event on each input stream by itself,
and its stream outputs go low on a clock edge.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Clock
     - Budget
     - Neighbour
   * - ``cand_*``, ``hit_*``
     - ``core_clk``
     - 360 ps in and out
     - The adjacent track finders
   * - ``trk_*``
     - ``core_clk``
     - 500 ps in and out
     - The host DMA, across the die
   * - ``apb_*``
     - ``apb_pclk``
     - 4.5 ns in and out
     - The register bus
   * - all, scan shift
     - both at 10 ns
     - 3 ns in and out
     - The tester

Each port is registered at the boundary, and every output comes from a
flip-flop. Drive each input with ``BUFx4_ASAP7_75t_L`` or stronger, and load no
output with more than 4 fF.

Power
-----

The supplies are ``VDD`` and ``VSS`` on M9 straps. The drop analysis assumes
bump points on the M9 straps at a 40 um pitch, because the chip's bump map is
not known yet. Check the real map against that assumption. The static drop
limit of 2.5% per rail is the block's own; if the chip grid adds drop of its
own, the two shares must add up to the chip's budget.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``apb_pclk``. Hold ``test_mode`` high for any test
use, and ``scan_en`` high for shift. The ASAP7 scan flip-flop has only an
inverted output, so a chain inverts the data that it shifts an odd number of
times. The chain lengths and the inversion of each chain are listed by
``make scan-report``.
