Verification
============

The block's function is proved by the testbench on the RTL and by sign-off,
which runs it together with the equivalence of the netlist and the layout
checks. This page covers two further simulations that look at things the
bench cannot see: whether every scan chain of the routed netlist shifts, and
whether the control outputs are known after reset when the block starts from
an unknown state. Both run in the four-state simulator, and both need the
layout, so run ``make final`` first.

Bench, coverage and mutants
---------------------------

The top-level bench has twelve runs. Eleven take the ten cases in
``tests/cases/``, written by the reference model (``trailer_hold`` runs the
smoke case again), and ``snapshot_reset`` needs none. Sign-off runs the bench
on the RTL, measures its coverage and plants mutants in the RTL. In the whole
run at ``a9e5cd7`` (``runs/signoff_4``) all twelve runs pass, coverage is
98.97% of lines and 98.11% of branches, and the bench catches 29 of 30 mutants
over all modules and 19 of 20 in control logic.

Two mutants survive. Neither changes what the ports show, as far as the
following reasoning goes, so no test can catch them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why the ports can't show it
   * - ``frame_timer``: a bit of the compare ``cycles_low == 16'hFFFE``
       inverted
     - It changes ``CYCLES`` only at values 0xFFF0 to 0xFFFF that are not
       multiples of 16, and a snapshot is taken only at a frame boundary,
       where ``CYCLES`` is a multiple of 16.
   * - ``scorer``: the enable of ``w_chi_3`` stuck at 1
     - Its source loads only at a start, and starts come at least two cycles
       apart, so the register holds the same value at its only use.

A third, an engine that leaves its finished state for loading, survived an
earlier run, and the run ``trailer_hold`` now catches it: that run holds the
track output until every engine has finished and requires the trailer within
three cycles of the drain.

The run ``snapshot_reset`` needs no case folder. It writes ``SNAPSHOT`` and
pulls ``core_rst_n`` low for 16 cycles, the shortest reset allowed, 0 to 79
core cycles after the write's setup edge, with that edge at four places in the
frame. The delays cover the request's way to the core, the wait for a frame
boundary and the answer's way back. After each reset the run waits for
``CORE_READY`` and expects ``SNAPSHOT_VALID`` to read 0. The write may end with
``apb_pslverr`` only after the pin has fallen, and it may still complete
without an error shortly after the fall, because the core can answer just
before its logic enters reset. A last snapshot must then set
``SNAPSHOT_VALID`` and give a ``CYCLES`` value counted from the last reset. You
find one line for each reset in the log, and the last line lists the delays at
which ``SNAPSHOT_VALID`` read 1. On the RTL frozen before this run, it failed
in 122 of 320 phases, for delays from 0 up to 25 to 36 cycles depending on the
place in the frame, because the core took a request that was still crossing
when it left reset. The core now takes a request only once it has seen it low
after its reset.

Core reset benches
------------------

Three directed benches check what a core reset does to the streams and to the
APB side, alone and next to an APB reset. ``make directed`` builds them on
the RTL and runs them, and ``scripts/run_directed.sh`` takes another RTL
folder as its argument, so that you can run them on a kept release. Each run prints one ``pass`` or ``FAIL``
line, and the script ends with a count and exits non-zero on any failure or a
failed build. The benches are built by Verilator, as the top-level bench is,
and the whole script takes about 85 s, most of it for the four builds.

The bench ``tb/resync_tb.sv`` reads the case folders of the top-level bench.
Its phase model follows the rule of the Interface page, section Resets: it
counts the events that a core reset cut between their first hit beat and
their last candidate beat, keeps that count through later resets, and lets
a stale ``cand_tlast`` end nothing while the count is above zero. It compares
every track beat and trailer of every whole event with the model, each
engine's order exactly, and fails on an extra or missing beat, a differing
counter, an unknown stream flag, a stream ready outside its phase or a
watchdog time-out. It runs each of the five cases below twice, with every core
reset where the case puts it and 5 core cycles later, and the three single-cut
cases once as a check of the bench itself.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Core resets, after one whole event on a committed configuration
   * - ``reset_twice_hits``
     - After the fourth hit beat of A, then after the fourth of B. C, D and E
       must come out whole.
   * - ``reset_twice_drop``
     - After the fourth hit beat of A, then in the candidate phase of B while
       A's candidate beats are still being dropped.
   * - ``reset_hits_cands``
     - After the fourth hit beat of A, after B's third own candidate, and
       after the fourth hit beat of C. D takes B's and C's candidate beats
       for its own if the block tells them by parity alone.
   * - ``reset_three_hits``
     - After the fourth hit beat of A, B and C in turn.
   * - ``reset_three_drop``
     - After the fourth hit beat of A and of B, then in the candidate phase
       of C once A's candidate beats are dropped and B's are being dropped.

Every event has 3 to 6 candidates in each engine. ``model/make_cases.py``
writes the cases and checks that each would come out otherwise if the block
dropped a cut event's candidates by parity alone. The counters leave out
``RESYNC_HITS`` and ``RESYNC_CANDS``, because the number of beats dropped
depends on where the reset lands.

The bench ``tb/core_reset_apb_tb.sv`` needs no case. It runs the block idle on
the reset configuration and moves a core reset across one APB access at a
time. The delay from the fall of ``core_rst_n`` to the access's setup edge
(the ``apb_pclk`` edge that samples ``apb_psel``) runs from -10 ns to 30 ns in
steps of 0.1 ns, and each sweep is repeated with the ``core_clk`` edges 150,
450 and 750 ps after the APB edges.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Sweep
     - Check
   * - ``SNAPSHOT`` write
     - A core reset of 16 cycles. Once ``CORE_READY`` has fallen and risen
       again, no ``STATUS`` read may show ``SNAPSHOT_VALID`` and every
       counter must read 0 without an error. A new ``SNAPSHOT`` must then
       complete and ``STATUS`` read 0x6.
   * - Counter read
     - A snapshot is taken and ``CYCLES`` read back, then a core reset of 20
       cycles meets a read of ``CYCLES``. The read must end either with
       ``apb_pslverr`` and 0 or without an error and the value read before.

In every one of the 2,406 resets the first ``STATUS`` read that showed
``CORE_READY`` again also showed ``COMMIT_BUSY`` (0x3), on both RTL versions
below. The bench waits for ``COMMIT_BUSY`` to clear and then expects exactly
0x2.

Both benches fail on release 1.2's RTL and pass on release 1.3's. The runs
and the measured answer times of the APB side are in ``runs/core_reset_1_3``.

The bench ``tb/reset_overlap_tb.sv`` checks the two resets where the end of
one comes close to the start of the other (Interface, Resets). It runs two
cases from the reference model, each in one process that sweeps the reset
edges. Before each point both resets are held low together for 5
``apb_pclk`` cycles and the stream sources start at the case's first beat.
The hit source stops after three beats of each event that a reset cuts.
Every point must give the model's tracks and trailers for every whole event
and nothing more, and no handshake may complete while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Resets and sweeps
   * - ``overlap_apb_end``
     - Six events on sectors 0 to 2. ``apb_presetn`` falls in A's hit phase
       for 4 or 5 cycles. In the overlap sweep ``core_rst_n`` falls 0.1 to
       2.0 ns before ``apb_presetn`` rises and the sources restart at B. In
       the far sweep it falls 8 to 12 core cycles after the rise and the
       sources go on. A is lost and B to F must come out whole.
   * - ``apb_after_core``
     - Five events. Core resets of 20 to 30 cycles cut A and then B in their
       hit phases. In the apart sweep ``apb_presetn`` falls 0.1 to 2.5 ns
       after ``core_rst_n`` rises, for 4 to 6 cycles, and the sources go on.
       In the together sweep it falls 8 to 12 core cycles before the rise and
       the sources restart at C. C, D and E must come out whole.

Each offset runs at six phases of ``core_clk``, its rising edges 50 to 800
ps after the APB pin edge, with the reset lengths stepped through the ranges
above. Two more sweeps stand for the core's reset synchronizer resolving a
change one edge late. They repeat the overlap and apart sweeps with the fall
or the rise of ``core_rst_n`` moved one core period later, and the sources
doing what the unmoved pins ask. The first case also runs on a block of three
engines. The model checks that each case tells right from wrong: in
``overlap_apb_end`` the tracks differ if the count were left at 1 after the
restart, and in ``apb_after_core`` they differ if the count were cleared while
the sources go on, or left at 2 after a restart. Each point prints one line,
each phase a summary, and the run ends with ``BENCH PASS`` only if every
point passed. The case folders are generated by ``model/make_cases.py`` like
the others.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Failing points
     - Overlap (120)
     - Overlap slip (120)
     - Apart (150)
     - Apart slip (150)
   * - Release 1.3's RTL, the clear on the synchronizer's output
     - 81
     - 119
     - 27
     - 81
   * - The clear one flip-flop behind it
     - 27
     - 81
     - 0
     - 27
   * - The clear two flip-flops behind it
     - 0
     - 27
     - 0
     - 0
   * - The clear three flip-flops behind it
     - 0
     - 0
     - 0
     - 0
   * - Release 1.4, four flip-flops behind it
     - 0
     - 0
     - 0
     - 0

The far and together sweeps pass on every version. The rows between the
first and the last come from scratch copies of the RTL with a shorter chain
in front of the clear. The bench can't tell three flip-flops from four, since
both pass a one-edge slip. A rebuild of the bench with a two-edge slip fails
the three-flip-flop copy in 27 overlap slip points and passes release 1.4.
The far sweep can't catch a count cleared when it should be kept, because
A's candidates carry the other parity from B's, so B comes out whole either
way. The apart sweep covers that fault. Release 1.3's counts on three
engines equal those on six. The timings that the interface rules out are
not swept.

The benches do not check the limit of 255 cut events.

Scan shift
----------

``make scan-sim`` runs ``scripts/scan_shift_sim`` on the final netlist of the
layout. The script first traces each chain from ``scan_in[i]`` through the SI
and QN pins, and through any buffers and inverters the router put between
them, to ``scan_out[i]``. It fails if a chain ends at another output, loops,
forks, or if a scan flop is left on no chain. The trace gives each chain's
length and whether its output is inverted.

The bench ``tb/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en`` at
1, runs both clocks at 10 ns from an all-unknown start, and shifts a
pseudo-random pattern of the longest chain's length plus 128 bits into all 16
chains at once. Each ``scan_out[i]`` has to stay unknown until its chain is
full and then show the pattern, inverted where the trace says so, for 128
shifts. This proves each chain's length to the flop, its inversion, and that
every flop on it takes SI and clocks in shift.

``make scan-report`` prints the trace alone. Its ``gated`` column counts the
flops whose clock passes a clock gate with a test enable that ``scan_en``
does not drive. Such flops shift only while the gate's functional enable
happens to be high, so any count above zero breaks the chain.

Unknown values after reset
--------------------------

``make xprop-sim`` runs ``scripts/xprop_sim`` twice, on the RTL with the
models in ``tb/models/`` and on the final netlist with the kit's cell models.
Neither run sets any flop or memory word, so everything starts unknown. The
bench ``tb/xprop_tb.sv`` holds ``core_rst_n`` low for 16 core cycles and
``apb_presetn`` for 4 APB cycles, the minimum that the interface allows,
then releases both with the clocks running. In every core cycle from the
release on it checks that ``cand_tready``, ``hit_tready``, ``trk_tvalid`` and
``trk_tlast`` are known. It reads ``ID`` once, checking ``apb_pready`` and
``apb_pslverr`` in each access cycle and the value read, then sends the first
event of ``tests/cases/smoke`` and waits for its trailer and 300 cycles more.
It shows that both resets reach the flops that the control outputs depend
on, including those behind the clock gates. In the RTL an unknown condition
of an ``if`` takes the ``else`` branch, so an unknown engine state can hide
behind a known output there. The wait for the trailer catches an engine that
never leaves that state. The tracks themselves are the bench's work.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it runs
   * - ``make scan-report``
     - The chain trace of the final netlist, with the table in
       ``build/scansim/chains.txt``.
   * - ``make scan-sim``
     - The trace, then the shift simulation, log in ``build/scansim/sim.log``.
   * - ``make xprop-sim``
     - The reset simulation on the RTL, then on the final netlist, logs in
       ``build/xprop/rtl/`` and ``build/xprop/netlist/``.

Each script prints its progress and ends with a ``PASS`` or ``FAIL`` line. A
failure exits non-zero. Both scripts also take another netlist or RTL folder
as an argument, so that you can try a changed copy under ``build/``.

Last results
------------

These results are of 2026-12-22, at commit ``f68c4ef``, on the final
netlist of that day's layout.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Check
     - Result
     - Time
     - Notes
   * - Scan trace
     - pass
     - 6 s
     - 39,985 flops on 16 chains, none left off. Chains 0 to 14 hold 2,641
       or 2,642 flops each, chain 15 holds 362.
   * - Scan shift
     - fail
     - 42 s
     - Chain 15 shifts. Chains 0 to 14 show an unknown at ``scan_out`` after
       their length. The trace counts 20,270 flops on them behind 1,304 clock
       gates that synthesis inferred with their test enable tied low, so
       those flops do not shift. The gates of the RTL take ``scan_en`` and
       are not affected. A copy of the netlist with the test enable of those
       1,304 gates moved to ``scan_en`` shifts on all 16 chains.
   * - Scan shift, layout 3 (commit ``d2bc511``)
     - pass
     - 16 s
     - The scan swap now connects the test pin of every clock gate to
       ``scan_en``. All 16 chains shift with their traced length and
       inversion.
   * - Reset, RTL
     - pass
     - 1 s
     - 812 core cycles checked, trailer out after 25 beats.
   * - Reset, final netlist
     - pass
     - 13 s
     - The same 812 cycles, with the same 25 beats.

The first row is kept as found. The layout now opens every clock gate by
``scan_en`` (``runs/layout_3``).

Layout checks
-------------

Four scripts measure targets of the specification that sign-off does not
measure. ``make own-checks`` runs them all on the final layout, after ``make
final``, and each prints its figures and a PASS or FAIL line and exits non-zero
on a miss. Logs of the timing and power runs go to ``build/own-checks`` and
``build/power``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 36 10

   * - Check
     - Limit
     - Figure
     - Result
   * - SLVT share, ``check-vt-mix``
     - 35% of the logic cells
     - 17.8% (51,598 of 289,451). With the 253,884 fill, decap and tap cells
       counted too, 17.1%.
     - pass
   * - Clock trunk layers, ``check-clock-layers``
     - M6 and M7 only, 0.5 um of pin access below
     - 800.6 um on the 18 trunk nets, 95.4% on M6 and M7. 12 wires on M2 to
       M5 pass the allowance, 29.1 um in all, the longest 9.9 um on M5.
     - fail
   * - Clock skew, ``check-clock-skew``
     - 60 ps over every register and SRAM clock pin
     - Slow corner, 136.1 ps. Late insertion delay 363.9 to 500.1 ps, early
       from 292.2 ps. Fast corner, 73.5 ps, late 219.9 to 293.3 ps, early
       from 179.6 ps. At both the earliest sink is an SRAM clock pin.
     - fail
   * - Clock transition, ``check-clock-skew``
     - 50 ps at every clock pin
     - Slow corner, 48.5 ps at worst over 50,075 clock pins. The fast
       corner's run stopped with a Tcl error in this step.
     - pass at slow, fast open
   * - Idle power, ``check-power-ratio``
     - 15% of full load
     - No figure yet. On the layout of ``48ae0a7`` the netlist bench did not
       finish translating in Verilator, as the table below shows.
     - open

The SLVT check counts the masters in the layout's component list and sorts
them by their class in the kit's cell views. Fill, decap and tap cells carry
no logic, so the limit applies to the logic cells, and both shares are
printed.

The layer check walks the buffer tree from the ``core_clk`` port, through
buffers and inverters, to the clock gates on it. The root gates are those of
the RTL's wrappers, ``u_root_gate`` in each engine and ``u_gate`` in the
ingress and the egress, and the trunk is every net on the way from the port
to one of them. Vias are not wires, and a wire below M6 no longer than the
allowance counts as pin access.

The skew check runs in OpenROAD once per corner, on the final DEF with the
corner's libraries, ``constraints/func.sdc`` with the long-life grade, and the
extracted wires. The wires are OpenROAD's extraction of the final DEF with
the kit's via resistance on the cut layers (``flow/extract_open.tcl``), the
extraction that sign-off's timing reads; the router's own extraction leaves
the vias out and read release 1.4's slowest clock pin 43.6 ps, against
50.4 ps on this one. On release 1.4's layout the check passed at 43.6 ps on
the router's extraction and fails on this one at the slow corner, with four
clock pins over 50 ps (``runs/layout_15``). Arrivals are propagated and derated. The skew is the range of
late arrivals over every register and SRAM clock pin of ``core_clk``, and the
range from the earliest early arrival to the latest late one is printed
beside it. OpenSTA's skew between launch and capture of the timed paths is in
the log too. From release 1.2 the check opens the spare clock gates in its own
session, by lifting their tied enables, so that the spare flops count as
sinks at the arrival that a change would give them. It fails when the
extraction is missing, rather than estimate the wires from the placement,
and it was seen to fail so once. ``make check-clock-skew-of`` runs it on any
layout and extraction, such as a metal-only change's.

The spare checks read the spare stage's list, ``spare_cells.csv``.
``make spare-report`` checks that every listed spare stands in the final
layout with its master, place, orientation and fixed status, its inputs on
its own cluster's ties and its outputs open, and that a cluster lies within
30 um of every register. ``make cells-by-stage`` exempts exactly the listed
spares, and the cells that a metal-only change lists as left unloaded, from
its check that every cell drives a load, and ``make pnr-check`` and ``make
scan-sim`` exempt exactly the listed flops from their rule that every scan
flop is on a chain, and check their scan input, scan enable and D on ties.
Each of these checks was seen to fail on a layout or netlist changed to
break it: a spare moved or rewired, an added cell driving nothing, a spare
flop's scan input moved to another cluster's tie.

The power check takes the windows from the RTL workload run in
``build/bench``, runs the workload on the routed netlist in Verilator with the
wrapper ``tb/power_window_tb.sv``, once per window, and dumps the activity of
that window alone. OpenROAD then reads the final DEF, the extracted wires and
each window's activity at the typical corner, and the ratio takes the
standard cells' power without the SRAMs. Verilator counts the time before the
dump opens as low time, so the script takes it off before the power run.

The bench runs on cell models that Yosys writes from the kit's typical
libraries, with the bench's own model of the clock gate, in place of the
kit's Verilog models, which build each flip-flop from a UDP table with timing
checks. Whether that shortens the build is not shown yet. The build traces the nets whose
names start with an underscore, which are most of the netlist's nets, since
the activity file would otherwise miss them. One build serves both windows, and
the two windows run side by side. The script prints the time of each step, and
then sums each window's power by kind (registers, clock gates, clock buffers,
logic) and by unit from OpenROAD's report of every instance.

You can see the check fail on a bad input with a workload log that lacks the
idle window's figures. It stops before the build with "lacks idle_start_ns,
idle_end_ns" and ``POWER RATIO FAIL``.

The table gives the build times on the routed netlist of ``48ae0a7``
(292,086 instances), measured beside a sign-off run on the same machine. Neither
build reached the C++ compiler, so no window was simulated and no power was
reported.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Wall time
     - Peak memory
     - Outcome
   * - Kit's Verilog models, no underscore nets traced, translation only
     - 18 min 49 s
     - 6.8 GB
     - translated, 695 MB of C++, not compiled
   * - Models from the libraries, underscore nets traced
     - 11 min 27 s
     - 13.5 GB
     - stopped, still translating at the 12 GB memory budget

The power step alone ran once on the same layout, with an activity file that
annotates no pin, so OpenROAD used its default activity and not the workload.
It took 13 min 44 s and 4.6 GB at 4 threads, most of it for the report of
every instance. The standard cells' leakage at the typical corner is 0.461 mW
of 714.2 mW in that run, and the instance sums match the report's groups. That
run gives no ratio.
