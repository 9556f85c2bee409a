Integration notes
=================

These notes are for you if you place ``ambiguity_solver`` in the event-filter
accelerator. Four copies are planned, one per detector quadrant, each behind
its track finders. The block is one flat hard macro with its own power grid up
to M9.

Hand-off views
--------------

``make views`` gathers the views of the final layout in ``build/views/`` and
checks them with ``scripts/check_views.py`` and
``scripts/check_handoff_timing.py``. It never rebuilds the layout: it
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
   * - SDC, functional and scan shift, slow and fast
     - ``ambiguity_solver_func_slow.sdc``, ``ambiguity_solver_func_fast.sdc``,
       ``ambiguity_solver_shift_slow.sdc``, ``ambiguity_solver_shift_fast.sdc``
     - ``scripts/handoff_sdc.py``, one file for each mode and corner, from
       ``constraints/func.sdc`` and ``constraints/shift.sdc`` with
       ``constraints/long_life_grade.tcl`` written in and every port delay
       written as a number from that corner's mean clock arrival. All four are
       plain SDC, with propagated clocks, and read no other file.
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

Port delays in the SDC
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers.
Each views session measures that mean for both clocks at its own corner, on the
extracted wires and with the input drivers set, and writes it to
``build/views/work/slow.arrival`` or ``fast.arrival``. The generator then
writes each mode's constraints once for each corner, with every port delay as a
number against the clock's edge from that corner's mean alone. It stops at any
line of the constraints that it doesn't know and at the means of another
corner, and it keeps the exceptions with the comments that give their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Delay
     - Number in the hand-off SDC of a corner
   * - Input, ``-max``
     - The budget plus the corner's mean arrival
   * - Input, ``-min``
     - The corner's mean arrival
   * - Output, ``-max``
     - The budget less the corner's mean arrival
   * - Output, ``-min``
     - The corner's mean arrival, negated

With propagated clocks the timer adds no tree latency to a port delay that
names only a clock, so these numbers put the register outside at the mean
arrival. The source constraints name a register near the mean as a reference
pin instead, and then the timer takes that register's derated arrival. For an
input both the router and OpenSTA take its late arrival for setup and its early
one for hold. For an output the router takes the early arrival for setup and
the late one for hold, and credits the tree that the launching register shares
with the reference, while OpenSTA takes the late arrival for setup and the
early one for hold, with no credit. On this layout the reference's late arrival
lies 47.8 ps past the mean at the slow corner on ``core_clk``, so the port
checks of the two forms differ by that much. The plain numbers keep the budgets
as written in any timer.

Time each corner with its own file, setup and hold alike. The means of the two
corners lie 174.6 ps apart on ``core_clk`` and 54.1 ps on ``apb_pclk``, so a
file timed at the other corner moves every port check by that much and shows
misses that aren't there. Both modes take the same means, since neither
``scan_en`` nor ``test_mode`` selects a path of the clock network.

Timing check of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` then times the hand-off files afresh in the router, one session
for each mode and corner, from the netlist, the SPEF, that mode's SDC of that
corner and the kit's Liberty and LEF files alone
(``scripts/time_handoff.tcl``). A session refuses the SDC of another mode or
corner. The check compares the functional mode with the views sessions, which
time the source constraints, and fails when one of these checks fails.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Fails when
   * - Paths between registers
     - The worst setup or hold slack differs from the views session's by more
       than 1 ps. These paths see no port delay, and the two sessions time
       them in the same timer on the same wires, so only rounding parts them.
       A lost derate or uncertainty, or a library or SPEF of another corner
       or layout, moves them by far more.
   * - Port paths, functional mode
     - The worst path of any port and side differs by more than 1 ps from the
       views session's after the shift that the corner's mean and the
       reference register's arrivals give. A number from the wrong corner,
       with the wrong sign or from the wrong budget moves its ports by 50 ps
       or more.
   * - Open items
     - A port or endpoint is left without a constraint that the views session
       leaves constrained. The views sessions don't time the shift mode, so
       there none may be left.
   * - Messages
     - A session prints an error or a warning, or stops early.

The figures below come from ``make views`` on the layout of commit
``a9e5cd7``, the closed layout in ``build/pnr``. Every port path of the
functional mode came within 0.001 ps of the views session's after the shift,
and the worst paths between registers matched exactly. No check misses in
either mode at either corner.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Worst slack in ps
     - All paths
     - Between registers
     - From inputs
     - To outputs
     - Views session, all
   * - Functional, slow, setup
     - 22.8
     - 22.8
     - 75.1
     - 70.2
     - 22.8
   * - Functional, slow, hold
     - 20.1
     - 20.1
     - 81.5
     - 64.7
     - 20.1
   * - Functional, fast, setup
     - 229.4
     - 388.5
     - 229.4
     - 233.1
     - 207.1
   * - Functional, fast, hold
     - 8.4
     - 8.4
     - 28.8
     - 27.5
     - 8.4
   * - Shift, slow, setup
     - 5240.8
     - 9008.9
     - 5240.8
     - 6586.1
     - not timed
   * - Shift, slow, hold
     - 20.1
     - 20.1
     - 79.7
     - 64.7
     - not timed
   * - Shift, fast, setup
     - 6135.5
     - 9479.5
     - 6135.5
     - 6792.0
     - not timed
   * - Shift, fast, hold
     - 8.4
     - 8.4
     - 28.8
     - 27.5
     - not timed

The views session's worst setup at the fast corner, 207.1 ps, is a port path,
which it times against the reference register instead of the mean. With the
``-max`` number of the ``trk_*`` inputs in ``ambiguity_solver_func_slow.sdc``
raised by 50 ps, the check failed on ``trk_tready``, 50.0 ps off the views
session's path after the shift.

OpenSTA 3.1 reads all four files with the netlist and the SPEF without an
error. In the functional mode its worst setup slack between registers came
within 0.5 ps of the router's at the slow corner and 0.1 ps at the fast one.
In the shift mode it takes the output of every clock gate for a constant once
``scan_en`` is held at 1, and leaves 70,039 endpoints unconstrained. Time the
shift mode in a timer that clocks the gates in test mode.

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
