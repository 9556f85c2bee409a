Design review
=============

The architecture was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added cases S1 to S6, and a reading of the signed-off
layout, its constraints and its records as a chip integrator reads them added
C1 to C4. The recovery of area and power for release 1.1 added the cases
A1 to A5 found in the released layout, and a reading of that plan added P1 to
P5. Release 1.2 added the cases M1 to M3, for spare cells, room on the clock
and a metal-only change, and a reading of that plan added Q1 to Q8. Release
1.3 added T1 to T4, found in release 1.2 by readers of the interface and the
constraints, and release 1.4 added T5, a timing of the two resets that
release 1.3 handled wrongly. Each row gives the failing case, its severity, the fix now in the
specification, and the run or test that covers it.
A run named here is a bench run (``+test=NAME``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fit sums rounded to fit beside the score give chi-square errors near
       10^5, so a track with residuals of a few units ranks below one with
       residuals of 40.
     - serious
     - Sy, Sxy, Sz and Sxz are stored exactly. Syy and Szz are summed afresh
       over the kept hits on every pass. Chi-square comes from the exact
       numerator N = D·Q − P², and only the final division is approximate.
     - ``model/check_chi.py`` against a double-precision fit; the pair in
       ``sharing`` that differs by a few units of chi-square.
   * - R2
     - A core reset in the candidate phase leaves the hit stream one event
       ahead of the candidate stream for good.
     - serious
     - An event parity bit in each beat. Candidates whose parity differs from
       the event's are dropped, and the candidates of events cut by core
       resets are dropped ahead of that check (T1).
     - ``reset_hits``, ``reset_cands``, ``reset_resolve``, each with three
       events after the reset. Several resets in a row: T1. A core reset
       next to an APB reset: T5.
   * - R3
     - A bad-sector beat carrying ``tlast`` is dropped with its ``tlast``, and
       the next event is fitted against this event's hits.
     - serious
     - A bad sector suppresses only the store and is counted. Its ``tlast``
       still ends the phase.
     - ``malformed``, a bad-sector ``tlast`` on each stream, then two good
       events.
   * - R4
     - Flip-flops behind closed clock gates never see an edge in reset and stay
       unknown.
     - serious
     - The synchronized core reset forces every clock-gate enable on. The
       shortest core reset is 16 cycles.
     - The four-state simulation from an all-X start; a core reset while the
       engines idle.
   * - R5
     - A core reset during a counter read hangs or returns zero without error.
       Radii rewritten one by one reach half an event.
     - serious
     - A commit applies the configuration as a whole, only between events. The
       APB side resends the committed set after each core reset. A pending
       core access ends with ``apb_pslverr``. An access in the first 24 ns of
       a core reset, before the APB side has seen it: T2.
     - ``reset_*`` and ``apb_reset`` with an access in the first cycle after
       each reset; ``commit_straddle``. The first 24 ns: T2.
   * - R6
     - A (805) is stripped, B (801) is popped while A is in the loop, and a
       bucket rule accepts B before A returns with 803.
     - serious
     - The loop tracker holds full scores. A candidate below a looping
       candidate's popped score is held and pushed back unchanged. Rescored
       scores are clamped to the popped score.
     - The pair in ``sharing``, with the model following the same rule.
   * - R7
     - Reset asserts while ``tvalid`` and ``tready`` are both high, and the
       source sees a transfer that the cleared skid buffer has lost.
     - moderate
     - Ready and valid output flip-flops are cleared one cycle before the
       logic behind them enters reset, and released one cycle after it leaves.
     - The bench assertion that no handshake completes during a core reset.
   * - R8
     - With ``MIN_HITS`` at 1 or equal radii the determinant is zero and the
       reciprocal has no leading one.
     - moderate
     - ``MIN_HITS`` has a floor of 3, the radii reset to distinct values, and a
       zero determinant is dropped and counted.
     - ``malformed``, with ``MIN_HITS`` written as 1 and equal radii.
   * - R9
     - The resolve-window rate of 375 decisions per 1,000 cycles hides the
       rate over whole events, about 130.
     - moderate
     - The specification states both. The workload prints
       ``decisions_per_kcycle`` and ``event_decisions_per_kcycle``.
     - ``workload``.
   * - R10
     - The size table left out the accumulators, FIFO storage and hold cells.
     - moderate
     - The outline is set from trial synthesis.
     - Trial synthesis with a per-module count, and the floorplan's
       utilization report.
   * - R11
     - 909 − 500 − 25 ps leaves about 270 ps for clock latency and the output
       path.
     - none
     - No change. Port budgets count from the mean clock arrival, so insertion
       delay is outside them. The port registers must sit within the sign-off
       port-skew window.
     - Sign-off ``clocks`` after the clock tree (port skew 22.5 ps of 45.45 ps
       at SS, ``runs/signoff_3``), and the ``trk_*`` paths at the slow corner
       with the grade (sign-off ``slack``, same run).
   * - S1
     - 270 candidates of one sector: the engine either stops taking them and
       the stream hangs before ``tlast``, or wraps and corrupts its lists.
     - serious
     - Past 256 stored candidates an engine takes and drops further ones up to
       ``tlast``, and counts them in ``OVERFLOW``.
     - ``malformed``.
   * - S2
     - Setting ``ENGINES`` to come nearest 82,000 cells picks five engines,
       which retire 312 decisions per 1,000 cycles against the limit of 375,
       and lose sector 5.
     - serious
     - ``ENGINES`` stays 6, because the throughput limit needs it. Trial
       synthesis gives 190,724 cells, within the sign-off size check. A whole
       sign-off run at this size fits the build machine at four jobs, run
       alone, and took 6,273 s on release 1.1 (``runs/signoff_6``).
     - ``workload`` (375.0 decisions per 1,000 cycles) and
       ``runs/trial_synthesis_2``.
   * - S3
     - A core reset in the hit phase: the waiting hits and candidates are both
       of the cut event, parity matches, and the event is resolved with hits
       missing.
     - serious
     - The first hit beat of each event carries a mark (bit 46). After a core
       reset hits are dropped up to the next mark. Each stream's ready is open
       only in its own phase.
     - ``reset_hits``.
   * - S4
     - After a core reset the first event runs on the reset configuration,
       because nothing holds the streams while the committed set crosses.
     - serious
     - The readies stay low after a core reset until the core holds the
       committed configuration again.
     - ``reset_hits``, ``reset_cands``, ``reset_resolve`` with a committed
       non-default configuration.
   * - S5
     - An asynchronously asserted reset gates ``cand_tready`` low 29 ps before
       the neighbour samples it, and its flip-flops disagree.
     - serious
     - Reset assertion is synchronized too, and the ready and valid outputs
       are cleared by flip-flops on a clock edge. No output is gated
       asynchronously.
     - The bench assertion of R7; sign-off structure and crossings checks.
   * - S6
     - A core reset while the host has written half of a new radius table
       sends the half-written set to the core.
     - serious
     - The APB side keeps the committed set apart from the working
       registers, and only ``COMMIT`` updates it. The resend after a core
       reset sends the committed set.
     - ``reset_cands``, with working registers changed but not committed
       before the reset.
   * - C1
     - The slow hand-off view, on the router's own extraction, reads
       −5.8 ps of setup on ``trk_tdata[117]`` where sign-off reads +10.2 ps,
       so a chip team timing the four copies from the views sees the block
       fail.
     - serious
     - The port budgets' reference register is chosen again once wires are
       estimated or extracted, and the views read the SPEF ahead of the
       constraints. Release 1.0 aimed setup repair at +10 ps, because the
       router's extraction reads 9% more wire capacitance than sign-off's.
       Release 1.1 repairs the routed design on that extraction at +5 ps
       (Floorplan, Margins).
     - ``make views``, both sessions at or above zero (``runs/layout_6``).
   * - C2
     - The grade's 4% and the 5% of variation were added (1.09, 1.14 late),
       which is slightly kind on the late side, where they compound.
     - moderate
     - The stricter reading on each side: 1.092 and 0.91 on cells, 1.144
       and 0.86 on the typical-only SRAMs, derived in the specification. The
       SRAMs' setup checks take the 1.144 too (T3).
     - Sign-off ``slack`` in both modes with these derates (``runs/signoff_4``,
       and ``runs/layout_13`` for the SRAM setup checks).
   * - C3
     - A ``SNAPSHOT`` write that a 16-cycle core reset overtakes ends with an
       error, yet the core takes its request after the reset and sets
       ``SNAPSHOT_VALID``.
     - serious
     - The core takes a request only once it has seen it low after its
       reset, and only while it holds its configuration (T2).
     - ``snapshot_reset``, 320 phases, on the RTL and both netlists, and in
       the mutant runs. A write that starts before the APB side has seen the
       reset: T2.
   * - C4
     - The floorplan gives the south band to the egress and APB logic, yet
       the egress FIFOs settle in the north half and the APB slave 140 um
       from its pins, so the track outputs cross the die after their
       registers.
     - moderate
     - The output registers are held in a strip by the ``trk_*`` pins. The
       FIFOs and merge stay where the six engine buses meet, and the APB
       slave beside the configuration crossing, with the figures in the
       floorplan document, which now describes the placement that ships.
     - ``make pnr-check`` (output registers by their pins), ``make
       placement-units`` and ``runs/layout_6``.
   * - A1
     - Placement and timing repair add 80,333 cells and hold repair 23,775
       more to release 1.0's synthesized netlist, 36% of the final count.
     - serious
     - The final layout is counted by the stage that added each cell and by
       the net that each repair cell serves. The scan enable gets a tree of
       its own (1,409 buffers for 6,446), the chains are stitched again by
       clock leaf once the tree stands, and the routed design is repaired on
       its extraction in place of wide margins before routing.
     - ``make cells-by-stage``, ``runs/cells_by_stage_1.0``,
       ``runs/layout_7``, ``runs/layout_9`` and ``runs/layout_11`` (release
       1.1's layout 11: 266,118 cells, 35,843.8 um², 7.8% below release 1.0,
       short of the aim of 15%; sign-off ``runs/signoff_6``), and
       ``runs/recovery_trials`` (the small xp cells in synthesis, whose
       savings placement repair took back, and the router's own area
       settings; none taken).
   * - A2
     - Engines 2 and 3 place four fifths of their cells in the south band,
       far from their SRAMs.
     - serious
     - None. Three floorplans that hold each engine to its column kept over
       99% of its cells there but lengthened the wire of the shared logic,
       so the floorplan stays.
     - ``runs/floorplan_trials``.
   * - A3
     - Registers are 38% of the standard-cell area, and the stores hold
       words beside their SRAMs that the frame schedule does not need.
     - moderate
     - Each large unit's registers are accounted for in the specification,
       and 4,158 were removed with the frame schedule, the rescore loop of
       28 cycles and the stream FIFO depth unchanged.
     - The bench in 12 of 12 runs, ``runs/register_recovery``,
       ``runs/rtl_freeze``.
   * - A4
     - The specification said that hand-built Booth multipliers and folded
       squarers came out larger, with no figure behind it.
     - moderate
     - The comparison was run again at synthesis and placement. The
       operators stay, and the specification gives the figures.
     - ``runs/refit_products``.
   * - A5
     - Idle draws 5.29 mW, a third of it in the configuration crossing's
       registers, which are clocked in every cycle.
     - moderate
     - The crossing's staging, configuration and snapshot words sit behind
       clock gates of their own, and the track data registers stay clocked
       off outside the candidate and resolve phases.
     - ``runs/idle_power_1.0`` for the classes, and ``make
       check-power-ratio`` on release 1.1's layout 11: idle 2.21 mW, 4.9%
       of full load (``runs/layout_11``).
   * - P1
     - Removing a refit pipeline register moves the rescored push earlier,
       and the locked cases expect a loop of exactly 28 cycles.
     - serious
     - The frame schedule stays. The term units' input registers went, and
       the scorer gained a stage, so every result keeps its slot.
     - The bench in 12 of 12 runs (``MAX_LOOP`` 28).
   * - P2
     - Stream FIFOs cut below four entries stall frames in
       ``trailer_hold``.
     - serious
     - The FIFO depths stay at 4.
     - ``trailer_hold`` and ``workload``.
   * - P3
     - A smaller netlist in the frozen outline fails the floorplan check,
       which held every layout to 62% within 2 points.
     - serious
     - The check holds the die to the frozen outline and reports the
       utilization beside the freeze's 62.6%. It was seen to fail on a
       die cut to 320 um.
     - ``make pnr-check``.
   * - P4
     - Cutting full-load power while idle stays raises the idle ratio.
     - serious
     - Idle power is a case of its own (A5).
     - Both power windows of the routed layout (``make check-power-ratio``):
       on release 1.1's layout 11, full load 45.0 mW and idle 2.21 mW, 4.9%
       (``runs/layout_11``).
   * - P5
     - Hold and scan-order gains do not show at placement.
     - moderate
     - Each change is judged at the stage that shows it: the restitch at the
       tree, with the hold buffers counted there.
     - ``runs/layout_7``.
   * - M1
     - Release 1.1 holds no spare cell, so any logic change after tape-out
       needs new base masks.
     - serious
     - Clusters of a 17-cell spare kit, placed from the registers and the
       control units and fixed after placement (Spare cells).
     - ``make spare-report`` and ``make cells-by-stage`` on release 1.2
       (``runs/layout_12``).
   * - M2
     - The tree repair aims at the registers' window on the placement's
       estimate, and routing adds spread it doesn't see, so a load added to a
       leaf breaks the 60 ps skew limit, and the worst clock pin sits at
       48.7 ps of 50.
     - serious
     - Clock gates and tree buffers strengthened, leaves balanced below the
       latest register, and the leaf drivers' threshold voltage trimmed on the
       routed extraction (Clock tree and idle power).
     - ``make check-clock-skew`` on release 1.2 (``runs/layout_12``).
   * - M3
     - A spare plan serves only once a change made on it has been judged, and
       the flow has no stage for a metal-only change.
     - serious
     - ``make eco``: a scripted change on the routed database that reroutes
       only the changed nets with every other wire held, and writes its own
       DEF, GDS, netlist and extraction.
     - The trial and its whole sign-off run (``runs/metal_trial_1``).
   * - Q1
     - Spare clock pins on ties read as unclocked registers, and a
       ``dont_touch`` gate on a leaf stops the tree builder.
     - serious
     - Spare flops behind their cluster's spare clock gate, whose enable and
       test enable are tied low and whose clock pin joins a gated branch after
       the tree is built. No flop or gate is ``dont_touch``.
     - Sign-off's ``constrained`` and ``clocks`` groups and
       ``make check-clock-skew`` on release 1.2.
   * - Q2
     - Spare scan flops off the chains fail the project's scan checks.
     - serious
     - ``make pnr-check`` and ``make scan-sim`` exempt exactly the spare list,
       and check each listed flop's scan input, scan enable and D on ties.
     - ``make pnr-check``, ``make scan-sim`` and ``make spare-report`` on
       release 1.2.
   * - Q3
     - A trial judged only by ``frozen``, ``equiv``, ``slack`` and
       ``electrical`` would pass an open on a spliced net or a GDS without
       vias, and never runs the bench on the changed netlist.
     - serious
     - A whole sign-off run of the trial's own configuration.
     - ``runs/metal_trial_1``.
   * - Q4
     - The skew check can't measure the trial and passes without an
       extraction.
     - serious
     - ``make check-clock-skew-of`` takes a DEF and an extraction, and the
       check fails when the extraction is missing (seen to fail once).
     - The trial's skew before and after (``runs/metal_trial_1``).
   * - Q5
     - Buffering the trunk doesn't lower the worst clock pin, which hangs on
       an inferred ``ICGx1`` that repair may not size.
     - serious
     - The tree repair sizes clock gates as well as buffers, judged at the
       clock tree stage.
     - ``make check-clock-skew`` at the slow corner on release 1.2.
   * - Q6
     - The aim allowed no power for the clock cells of M2.
     - minor
     - The added clock cells are allowed, counted by class, with the idle
       ratio held at 15%.
     - ``make check-power-ratio`` and ``make cells-by-stage`` on release 1.2.
   * - Q7
     - Two readings of where the root gates stand.
     - minor
     - The specification now says what the layout does: all eight at the die
       centre, and why.
     - The specification (Clock tree and idle power) against
       ``flow/cts_setup.tcl``.
   * - Q8
     - A trial of buffers and a flop alone never uses a spare logic gate or
       clock gate, nor leaves a bypassed gate unloaded.
     - minor
     - The trial rebuilds one APB read-path gate from a spare NAND2 and
       inverters and opens a spare clock gate, and its own list exempts the
       bypassed gate.
     - ``runs/metal_trial_1`` and ``make cells-by-stage`` on the changed
       netlist.
   * - T1
     - Two core resets, each in the hit phase of a new event: the third event
       takes the first one's candidates, whose parity equals its own, and
       every later event resolves the candidates of the event two before it.
       One parity bit can't count the cut events.
     - serious
     - The ingress counts the events that core resets cut before their last
       candidate beat, in a count that outlives the core reset, and drops
       that many candidate tails first. Only resets together clear it,
       at the reset timings that the interface allows (T5).
     - ``make directed``: ``tb/resync_tb.sv`` with the runs
       ``reset_twice_hits``, ``reset_twice_drop``, ``reset_hits_cands``,
       ``reset_three_hits`` and ``reset_three_drop``, each failing on
       release 1.2's RTL.
   * - T2
     - The APB side decides on ``CORE_READY``, which lags a core reset by its
       synchronizer. A ``SNAPSHOT`` started in that window is refused yet
       taken after a short reset, and a counter read returns a cleared word
       without an error.
     - serious
     - The core takes a snapshot only while it holds its configuration. The
       snapshot words have no reset, so they change only while the request
       is up, and read as zero while ``SNAPSHOT_VALID`` is 0, which falls a
       cycle after ``CORE_READY``. The interface states the window.
     - ``make directed``: ``tb/core_reset_apb_tb.sv``, both sweeps, each
       failing on release 1.2's RTL.
   * - T3
     - The SRAMs' setup checks carry none of the 1.144 derate, because the
       timer derates a check only through ``-cell_check``.
     - moderate
     - ``-late -cell_check 1.144`` on the SRAM cells. Their hold checks keep
       the view's value.
     - Sign-off ``slack`` on release 1.3, worst setup into an SRAM pin in
       ``runs/layout_13``.
   * - T4
     - The unread-input waiver's patterns also match bits that the design
       reads (``apb_pwdata[1]`` to ``[3]``, ``hit_tdata[5]`` and ``[6]``).
     - moderate
     - The waiver names each unread bit.
     - Sign-off ``design`` and ``structure`` on release 1.3.
   * - T5
     - The count of cut events is cleared where the core logic's reset and
       the core side's copy of the APB reset meet on ``core_clk``, which sit
       a cycle apart from their pins. A core reset that falls up to about
       1.7 ns before ``apb_presetn`` rises can keep the count though the
       stream sources restart, and an APB reset that falls up to about
       0.9 ns after ``core_rst_n`` rises can clear it though they go on.
       Every later event is then resolved on another event's candidates.
     - serious
     - The clear takes the APB reset through four more flip-flops, so that
       a core reset that falls before ``apb_presetn`` rises always meets it
       and one that rises before ``apb_presetn`` falls never does. The
       interface rules out the two timings in which the block's answer may
       go either way, 8 ``core_clk`` cycles on each side.
     - ``make directed``: ``tb/reset_overlap_tb.sv``, both sweeps, each
       failing on release 1.3's RTL.
