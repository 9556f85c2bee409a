Integration notes
=================

These notes are for you if you place ``ambiguity_solver`` in the event-filter
accelerator. Four copies are planned, one per detector quadrant, each behind
its track finders. The block is one flat hard macro with its own power grid up
to M9.

The figures in these notes are those of release 1.5, layout 15 of commit
``9b1632f`` (``runs/layout_15``), where a section doesn't name another
layout. Its pins, outline, grid and clock root are release 1.0's. Release
1.2 added spare cells for metal-only changes (Spare cells and metal-only
changes) and a clock tree with room for them. Release 1.3 changed what the
block does across core resets, and release 1.4 changes what it does when its
two resets come close together (Resets). The layout of release 1.4 also
clears the router's rule violations after the routed repair, and release 1.5
trims the routed clock on the extraction that sign-off reads (Clocks). Against release
1.0, ``apb_presetn`` has a hold check into the APB side's reset synchronizer
(Resets).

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

The figures below come from ``make views`` on release 1.5, layout 15 of
commit ``9b1632f`` (``runs/layout_15``). Clock-to-output is the first entry
of each table, at the lightest load, over the outputs of both clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - Worst setup slack in the session
     - +12.6 ps
     - +189.3 ps
   * - Worst hold slack in the session
     - +17.6 ps
     - +6.0 ps
   * - Clock-to-output, late
     - 289.5 to 705.6 ps
     - 156.1 to 393.1 ps
   * - Least period, ``core_clk`` and ``apb_pclk``
     - 896.4 ps and 1,312.5 ps
     - 532.4 ps and 657.0 ps

The check found all 464 port bits of the netlist as pins of the abstract and of
both timing views, both clocks as clock pins, and every one of the 396
clock-to-output arcs of the fast view 40 to 49% below the slow one. It fails a
fast figure within 5% of the slow one. On release 1.4's layout the late
clock-to-output ran from 289.5 to 711.4 ps slow and 156.1 to 391.7 ps fast,
on release 1.3's the late
clock-to-output ran from 350.4 to 742.2 ps slow and 192.0 to 401.9 ps fast,
on release 1.2's from 364.1 to 1,049.8 ps slow and 208.1 to 543.1 ps fast,
on release 1.1's from 381.9 to 1,108.3 ps slow and 214.0 to 568.3 ps fast,
and on release 1.0's from 253.1 to 653.2 ps slow and 137.6 to 359.5 ps fast;
which outputs moved was not traced, and every output path meets its budget
in the hand-off check below.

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
lies 52.4 ps past the mean at the slow corner on ``core_clk``, so the port
checks of the two forms differ by that much. The plain numbers keep the budgets
as written in any timer.

Time each corner with its own file, setup and hold alike. The means of the two
corners lie 181.7 ps apart on ``core_clk`` and 61.3 ps on ``apb_pclk``, so a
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

The figures below come from ``make views`` on release 1.5, layout 15 of
commit ``9b1632f`` (``runs/layout_15``). Every port path of the functional
mode came within 0.001 ps of the views session's after the shift, and the
worst paths between registers matched exactly. No check misses in either mode
at either corner. In the functional mode the timer's set-up check lists
``apb_presetn`` and ``core_rst_n`` as inputs without a clocked input delay,
and ``u_core_reset.meta`` as unconstrained, since only a ``set_max_delay``
bounds its port. The views session lists the same, and the 42 input bits
that the block doesn't read as unconstrained too. It also lists the clock pins of
the 474 spare flops as unclocked, in both modes, since their clock gates'
enables are tied low; the check lets exactly the flops of the spare list
stand so, and fails on any other. ``apb_presetn``'s maximum stands without a
clock, beside a clocked minimum, and the timer warns once on it (STA-9736),
in the views sessions too.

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
     - 12.6
     - 12.6
     - 61.4
     - 46.6
     - 12.6
   * - Functional, slow, hold
     - 17.6
     - 17.6
     - 88.1
     - 73.3
     - 17.6
   * - Functional, fast, setup
     - 213.4
     - 376.6
     - 213.4
     - 221.2
     - 189.3
   * - Functional, fast, hold
     - 6.0
     - 6.0
     - 36.8
     - 32.3
     - 6.0
   * - Shift, slow, setup
     - 5404.7
     - 8689.8
     - 5404.7
     - 6506.2
     - not timed
   * - Shift, slow, hold
     - 17.6
     - 17.6
     - 88.1
     - 73.3
     - not timed
   * - Shift, fast, setup
     - 6205.6
     - 9352.5
     - 6205.6
     - 6751.2
     - not timed
   * - Shift, fast, hold
     - 6.0
     - 6.0
     - 36.8
     - 32.3
     - not timed

The views session's worst setup at the slow corner, 12.6 ps, lies between
registers. At the fast corner, 189.3 ps, it is a port path, which the session
times against the reference register instead of the mean. On release 1.0's layout, with the
``-max`` number of the ``trk_*`` inputs in ``ambiguity_solver_func_slow.sdc``
raised by 50 ps, the check failed on ``trk_tready``, 50.0 ps off the views
session's path after the shift.

On release 1.0's layout OpenSTA 3.1 read all four files with the netlist and
the SPEF without an error, and in the functional mode its worst setup slack
between registers came within 0.5 ps of the router's at the slow corner and
0.1 ps at the fast one; that comparison was not repeated on releases 1.1 to
1.4. In the
shift mode OpenSTA leaves endpoints untimed, as the next section explains.

Scan shift timing
~~~~~~~~~~~~~~~~~

In scan shift the constraints hold ``scan_en`` and ``test_mode`` at 1, and
every clock gate passes the clock. The kit's Liberty model of the gate
(``ICGx*``) gives it three arcs from ``CLK`` to ``GCLK``: one without a
condition, which carries the rising edge, and two falling arcs with the
conditions ``ENA+(!ENA*SE)`` and ``!ENA*!SE``. With ``SE`` held at 1 the first
condition is always true, and OpenSTA then turns off the arc without a
condition, as it does with any default arc whose conditional arc holds. Only
the falling edge passes the gate. The registers behind it still have a clock,
but a rising-edge register neither launches nor captures on it. In the
functional mode ``SE`` is 0, no condition is constant and every gate passes
both edges. The router's timer keeps the arc without a condition in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Session
     - Timer and cell models
     - Shift mode on layout 11
   * - The router's sessions, among them the hand-off check of ``make views``
     - The router's timer, the kit's Liberty
     - Every endpoint timed (the table above).
   * - Sign-off (``runs/signoff_6``)
     - OpenROAD, with sign-off's own copy of the kit's sequential Liberty, in
       which that falling arc has no condition
     - Every endpoint timed (its constrained group passed). Hold +16.9 ps at
       SS, +9.4 ps at TT and +5.2 ps at FF, the functional mode's figures.
       Setup +4,527.6 ps at SS (release 1.0: +5,257 ps).
   * - OpenROAD or OpenSTA with the kit's Liberty
     - OpenSTA
     - 63,652 endpoints untimed, every register clock pin with a clock
       (70,039 on release 1.0's layout).

The count comes from ``scripts/untimed_registers.tcl`` run in OpenROAD 26Q2 on
the final DEF of layout 11 at the slow corner, without the extracted wires,
since wires set no constant and so change no count. On release 1.0's layout
the same script in the router left no endpoint untimed in the shift mode; it
was not run in the router on layouts 10 and 11. In the functional mode OpenROAD
leaves 1 untimed, the first flop of the core reset's synchronizer, whose
port carries only a ``set_max_delay`` (3 on release 1.0, before the APB
reset's minimum delay).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Untimed in shift
     - Untimed in functional
   * - The six engines
     - 50,482
     - 0
   * - Egress
     - 7,098
     - 0
   * - Ingress
     - 3,717
     - 0
   * - Top level: synthesis's gate enables and output ports
     - 1,102
     - 0
   * - Configuration crossing, inputs fed from gated registers
     - 1,245
     - 0
   * - Frame timer
     - 8
     - 0
   * - Reset synchronizers
     - 0
     - 1
   * - Total
     - 63,652
     - 1

The configuration crossing's count rose from 513 on release 1.0, since its
words now sit behind clock gates of their own. By pin on release 1.0's
layout, the 70,039 were 38,296 scan inputs and 27,960 data inputs of
registers, 852 enables of clock gates, 2,772 inputs of the 42 SRAMs and 159
output ports (``trk_*`` and 14 of the 15 ``scan_out`` ports on ``core_clk``).
An ungated register is untimed where all its inputs come from gated ones.

Three checks time these paths instead. Sign-off times the shift mode at all
three corners, and its figures are the shift mode's of record. The hand-off
check times the shift SDC of both corners in the router. The functional mode
times the same scan and data inputs of the same registers on the same clock
tree, since a gate's rising arc is the same arc in both modes, and hold does
not depend on the period, so its hold check at both corners also bounds shift
hold between registers. Only the port paths differ, with 3 ns at the tester
in shift.

A change of the shift constraints lets OpenSTA time them: hold ``scan_en``
at 1 on the scan flip-flops' ``SE`` pins instead of at the port, and give the
port the tester's budget of the other inputs. Added to the shift constraints
it reads as below. In a hand-off shift SDC, give ``scan_en`` the numbers of
the other ``core_clk`` inputs of the same file instead.

.. code-block:: tcl

   unset_case_analysis [get_ports scan_en]
   set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
   set outside [at_mean_arrival core_clk]
   set_input_delay {*}$outside -min 0 [get_ports scan_en]
   set_input_delay {*}$outside -max 3000 [get_ports scan_en]

Each flip-flop then takes its scan input as before. The gates' ``SE`` pins are
no longer constant, so OpenSTA keeps their rising arc. The change adds
checks and removes none: every constant of the stock constraints stays except
on the loads of ``scan_en`` other than the flip-flops, which are then timed
with either value, and ``scan_en`` is checked at the gates against the shift
clock. It has not been tried in sign-off or in the router. In OpenROAD on release 1.0's layout this left no endpoint
untimed. The clock of the gated register that was compared
(``base_3[0]`` of engine 0's scorer) arrived at 242.47 ps, as in the router,
without wires. On the extracted wires the slow corner's worst hold slack was
+20.1 ps, as in the router's hand-off check of the shift mode above, and its
worst setup slack +4,124.4 ps.

Two other fixes were tried and fail. A generated clock at each of the 1,324
gates' outputs times every endpoint, but OpenSTA finds no path for their
insertion delay through the disabled arc and starts each at 0 ps, so hold from
gated into ungated registers read −235.3 ps without wires. Setting
``sta_cond_default_arcs_enabled`` to 0 turns off more default arcs, and left
79,908 endpoints untimed in shift.

Pins
----

Signal pins sit on M5 on the north and south edges and on M6 on the west edge,
above the SRAMs' M4 obstructions. The east edge has none. The supply pins are
the M9 straps of ``VDD`` and ``VSS``. Layers M1 to M7 carry the block's
signals, so route nothing of the chip over the block below M8.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Edge
     - Ports
     - Layer
     - Stretch
   * - North
     - ``cand_*``, ``hit_*``
     - M5
     - the whole edge
   * - South
     - ``trk_*``
     - M5
     - x 151 to 197 um
   * - West
     - ``apb_*``, ``apb_pclk``, ``apb_presetn``, ``core_rst_n``
     - M6
     - y 0 to 53.1 um
   * - West
     - ``scan_*``, ``test_mode``
     - M6
     - y 53.1 um to the top
   * - West
     - ``core_clk``
     - M6
     - y 138.5 um

Clocks
------

``core_clk`` is the DDR5-4400 controller clock in 1:2 gear, 909 ps. Bring it in
at the middle of the west edge. ``apb_pclk`` is 10 ns and asynchronous to it.
In scan shift both run at 10 ns. The port budgets count from the mean clock
arrival at the block's registers, so the block's insertion delay is part of
your clock balancing and not of the port budgets. Balance the chip's tree to
the mean arrival in the table, and allow for the block's own skew around it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``core_clk`` at the block's registers and SRAMs, layout 15
     - Slow
     - Fast
   * - Mean arrival, between early and late (hand-off SDC)
     - 458.8 ps
     - 277.2 ps
   * - Insertion delay, late, derated
     - 492.9 to 537.7 ps
     - 292.0 to 325.7 ps
   * - Skew
     - 44.8 ps
     - 33.8 ps
   * - Worst clock transition
     - 47.9 ps
     - 44.2 ps

The mean arrival of ``apb_pclk`` is 159.7 ps slow and 98.4 ps fast.
The figures come from ``make check-clock-skew`` and ``make views`` on release
1.5, layout 15 of commit ``9b1632f`` (``runs/layout_15``). The skew, insertion
delay and transitions are timed on OpenROAD's extraction of the final DEF with
the kit's via resistance, the one sign-off reads. The hand-off SPEF is the
router's extraction, which leaves the vias out: on it the same clock reads up
to 7 ps sharper at the slow corner and the skew a few picoseconds smaller
(40.4 ps against 45.7 ps on layout 14), so time the clock on your own
extraction of the block's wires where the margin matters. The skew counts the
474 spare flops at the arrival that opening their clock gate would give them,
and a metal-only change that loads a leaf must be measured again with
``make check-clock-skew-of``.

Resets
------

Both resets are asynchronous inputs, synchronized inside. Hold ``core_rst_n``
low for at least 16 ``core_clk`` cycles and ``apb_presetn`` for at least 4
``apb_pclk`` cycles, with both clocks running. Either reset can be applied
alone, as often as you like. The track finders and the host DMA need no reset
when the core alone is reset: the block finds the next whole event on each
input stream by itself, however many events the resets cut, and its stream
outputs go low on a clock edge. Whenever both reset pins are low at the same
moment, restart the track finders at the first beat of an event once both are
high, because the two resets together also clear the block's count of cut
events. At power-up hold both low together for at least 8 ``core_clk``
cycles. Never let ``core_rst_n`` fall within 8 ``core_clk`` cycles after
``apb_presetn`` rises, nor ``apb_presetn`` fall within 8 ``core_clk`` cycles
before ``core_rst_n`` rises (Interface, Resets). The APB side sees a core reset up to about
24 ns after ``core_rst_n`` falls, and until then answers as if the core were
running (Interface, Resets).

The constraints bound each reset port to one core period at its
synchronizers. ``apb_presetn`` also has a hold check from the ``apb_pclk``
edge into the APB side's synchronizer, as the tester drives it in scan shift,
so that the layout pads that path. Drive it from a register on ``apb_pclk``, or
give it at least the hold that the hand-off SDC's minimum asks.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 36

   * - Ports
     - Clock
     - Budget outside, functional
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
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - as the chain's clock above
     - Idle while ``scan_en`` is low

In scan shift both clocks run at 10 ns, and every port has 3 ns outside, in
and out, against the tester. Each port is registered at the boundary, and
every output comes from a flip-flop. Drive each input with
``BUFx4_ASAP7_75t_L`` or stronger, and load no output with more than 4 fF.

Power
-----

Each copy draws 184.6 mW at the typical corner under the testbench's
workload by sign-off's power check (``runs/signoff_10``; release 1.1: 182.0 mW,
155.4 mW of it in the SRAMs, ``runs/signoff_6``). The SRAMs' share is an estimate. It rests on their
Liberty and on the specification's assumption of 3, 2 and 1.5 mW for each
active 256x128, 256x64 and 256x34 macro (78 mW for the 42), which sign-off's
power and drop checks take.

The static drop limit of 2.5% per rail is shared between the block and the
chip, since their drops add. The block's own drop, with ideal supplies on the
30 M9 pin shapes of each rail, is 0.55% on ``VDD`` and 0.50% on ``VSS``
(sign-off, ``runs/signoff_10``; release 1.3: 0.73% and 0.49%, release 1.1:
0.46% and 0.49%). That leaves the chip's grid and bumps 1.9% of each rail at the block's M9 pins. Feed every M9 strap of both
rails, since the block was judged with all of them fed.

With no traffic and both clocks running at the root, the standard cells draw
4.6% of their full-load power (2.28 mW against 49.46 mW) at the typical
corner (``make check-power-ratio`` on the routed netlist of layout 15, the
testbench's workload window from 1,374 to 36,403 ns against its idle window
from 36,405 to 58,221 ns, both with both clocks running at the root). In the
idle window leakage takes 0.99 mW and the clock trunk and the ungated
registers most of the rest. Size the rack's idle budget on that figure
(release 1.4: 2.28 mW, release 1.3: 2.52 mW, release 1.2: 2.50 mW, release 1.1: 2.21 mW, release 1.0: 5.29 mW).

Four copies
-----------

The block is placed four times, one copy per quadrant, each behind its own
track finders. Turn each copy so that its ingress edge (north in R0) faces
its track finders and its egress edge the host DMA: R0 or MY with the track
finders to the north, MX or R180 with them to the south. The APB, clock and
scan pins follow the west edge to the east under MY and R180. The timing
views hold for every orientation. The M9 supply pins run
on a 10.8 um pitch, so place each copy on that grid of the chip's straps, and
leave room between copies for the chip's own wires, which can't pass over a
copy below M8. Every copy has its own clock root pin, so the chip's tree
balances the four mean arrivals. Each copy needs the full-load current of
one block on its own straps.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``apb_pclk``. Hold ``test_mode`` high for any test
use, and ``scan_en`` high for shift. The ASAP7 scan flip-flop has only an
inverted output, so a chain inverts the data that it shifts an odd number of
times. The chain lengths and the inversion of each chain are listed by
``make scan-report``.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the base layers hold clusters of spare cells (237 clusters,
3,792 cells of 532.1 um² in all on release 1.5), so that a fault found after
tape-out can be fixed by new metal masks alone. Every register lies within
24.8 um of a cluster's
centre, and the control units have more clusters than the datapath
(Spare cells in the specification). Each cluster holds two scan flops, a
clock gate, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, two INVx3,
two BUFx4 and a tie of each level. ``spare_cells.csv`` and
``spare_clusters.csv`` in the layout folder list every cell with its master
and place, and every cluster with its centre and purpose, and ``make
spare-report`` checks them against the final layout. The hand-off netlist,
LEF, DEF and GDS carry the spares like any other cell.

A spare cell is named ``spare_<cluster>_<kind>_<index>``. Its inputs sit on
its cluster's ties, ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``, and
its outputs are open. The two spare flops clock from the cluster's spare
clock gate on net ``spare_<cluster>_gclk``. That gate's clock pin is on a
gated branch of the tree, and its enable and test enable are on the low
tie, so the flops stand still. A change that uses a flop moves the gate's
enable to the high tie. The spare flops are on no scan chain.

A metal-only change is written as a Tcl script of connections and run with
``make eco ECO_FROM=<release folder> ECO_EDITS=<script> ECO_DIR=build/eco_<name>``.
It removes the wiring of the changed nets alone, routes them with every
other net held, and writes a DEF, netlist, extraction and GDS into its own
folder, with a summary of the nets changed, the wire by layer and the cells
left without a load. ``signoff/eco_trial.toml`` judges the result against
the release's base layers, pins and outline, and ``make check-clock-skew-of``
measures its clock. ``runs/metal_trial_1`` is a trial of each kind of spare
on release 1.2, whose scripts name that layout's nets and run at commit
``36104d2``.
