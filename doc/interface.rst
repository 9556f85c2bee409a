Interface
=========

The block has three AXI4-Stream ports on ``core_clk``, an APB slave on
``apb_pclk``, two asynchronous resets and the scan ports. This page gives
everything that can be seen at the ports and registers, so that you can verify
the block from it without reading the RTL. ``ENGINES`` is 6 in this design;
where a rule depends on it, the parameter is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 909 ps (1.1 GHz). The DDR5-4400 controller clock in 1:2 gear.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Hold it low for at least 16 ``core_clk`` cycles.
   * - ``apb_pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``.
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low. Hold it low for at least 4 ``apb_pclk`` cycles.
   * - ``cand_tvalid``, ``cand_tready``, ``cand_tdata[127:0]``, ``cand_tlast``
     - in, out, in, in
     - core
     - Candidate stream, one candidate a beat.
   * - ``hit_tvalid``, ``hit_tready``, ``hit_tdata[63:0]``, ``hit_tlast``
     - in, out, in, in
     - core
     - Hit stream, one hit a beat.
   * - ``trk_tvalid``, ``trk_tready``, ``trk_tdata[127:0]``, ``trk_tuser[15:0]``, ``trk_tlast``
     - out, in, out, out, out
     - core
     - Accepted tracks, then one trailer beat for each event.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - APB
     - APB requester signals.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - APB
     - APB completer signals.
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode. Both are 0 in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains. Chains 0 to 14 are on ``core_clk``, chain 15 on ``apb_pclk``.

Every stream output (``*_tready`` of the inputs, ``trk_tvalid``, ``trk_tdata``,
``trk_tuser``, ``trk_tlast``) comes straight from a flip-flop, and every stream
input goes straight into one.

While ``trk_tvalid`` is low, the values of ``trk_tdata`` and ``trk_tuser`` are
free. Sample them only with ``trk_tvalid`` high, as AXI4-Stream asks.

Beat formats
------------

Hit beat (``hit_tdata``):

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``y``
     - Signed coordinate in the y projection.
   * - 31:16
     - ``z``
     - Signed coordinate in the z projection.
   * - 37:32
     - ``index``
     - Hit number within its layer and sector (0 to 63).
   * - 41:38
     - ``layer``
     - Detector layer (0 to 15).
   * - 44:42
     - ``sector``
     - Sector, and so the engine that stores the hit.
   * - 45
     - ``parity``
     - Event parity. It alternates from one event to the next.
   * - 46
     - ``first``
     - Set on the first hit beat of every event, and on no other.
   * - 47
     - ``empty``
     - The beat carries no hit. An event with no hits sends one such beat, with ``first`` and ``tlast`` set.
   * - 63:48
     - reserved
     - Send 0. Ignored.

Candidate beat (``cand_tdata``):

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7L+6:7L
     - slot L (L = 0 to 15)
     - ``{valid, index[5:0]}``: the candidate's hit on layer L, if valid.
   * - 123:112
     - ``id``
     - Candidate ID, returned with the track.
   * - 126:124
     - ``sector``
     - Sector, and so the engine that resolves the candidate.
   * - 127
     - ``parity``
     - Event parity. It must equal the parity of the event's hits.

An event with no candidates sends one candidate beat with no valid slot and
``tlast`` set.

Track beat (``trk_tdata``, ``trk_tuser``, ``trk_tlast`` = 0): the candidate beat
as it was received, with every stripped slot cleared to 0. ``trk_tuser[11:0]``
is the track's score and ``trk_tuser[15:12]`` is its hit count minus one.

Trailer beat (``trk_tlast`` = 1): ``trk_tdata[123:112]`` holds the number of
tracks that the event accepted, ``trk_tdata[127]`` the event's parity, and all
other bits of ``trk_tdata`` and ``trk_tuser`` are 0. Every event ends with
exactly one trailer, also an event that accepted nothing.

Events on the streams
---------------------

An event is all its hit beats, up to and including the one with ``hit_tlast``,
followed by all its candidate beats, up to and including the one with
``cand_tlast``. The block takes the streams in that order:

1. ``hit_tready`` is high only in the hit phase of an event. It falls in the
   cycle after the beat with ``hit_tlast`` is taken.
2. ``cand_tready`` is high only in the candidate phase. It falls in the cycle
   after the beat with ``cand_tlast`` is taken. It can also fall inside the
   phase while the target engine's candidate FIFO is full.
3. The engines then resolve the event. Tracks leave on ``trk_*`` as they are
   accepted, and the trailer follows the last of them.
4. The hit phase of the next event opens once the trailer has been taken.

Hits are taken at up to one beat a cycle. Candidates are taken at up to one a
cycle while their engines' FIFOs have room, and each engine loads at most one
candidate every four cycles.

Storage and limits
~~~~~~~~~~~~~~~~~~

* A hit is stored in engine ``sector``, hit bank ``layer[3:2]``, at address
  ``{layer[1:0], index}``, with its usage count cleared.
* A hit beat whose ``sector`` is ``ENGINES`` or more, or that has ``empty`` set,
  stores nothing. Its ``tlast`` still ends the hit phase. Only a beat of the
  first kind without ``empty`` is counted in ``BAD_HITS``.
* A candidate beat whose ``parity`` differs from the event's (the parity of its
  first hit beat) is dropped and counted in ``RESYNC_CANDS``, whatever its
  ``sector``, and its ``tlast`` does not end the phase. After a core reset,
  the candidate beats of the events that it cut are dropped ahead of this
  check (see `Resets`_).
* A candidate beat of the event's parity whose ``sector`` is ``ENGINES`` or
  more is dropped and counted in ``BAD_CANDS``. Its ``tlast`` still ends the
  candidate phase.
* An engine stores the first 256 candidates of an event that have at least
  ``MIN_HITS`` valid slots. Further ones are taken and dropped, and counted in
  that engine's ``OVERFLOW``. Candidates with fewer valid slots are counted in
  ``LOAD_DROPPED``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - The same hit (sector, layer, index) sent twice in one event
     - The later beat overwrites the earlier one.
   * - A candidate names a hit that this event did not send
     - The slot reads whatever its address holds: the hit and usage count of
       the last event that wrote it. An address not written since power-up
       holds an unknown word, and the outcome for that candidate is undefined.
   * - A push and a pop on one bucket in one frame
     - The pop comes first (cycle 0) and the pushes after it (cycles 10 and 11),
       so a candidate pushed in a frame can be popped from the next frame on.
   * - A usage bump and a read of the same hit
     - Bumps of a frame are written in cycles 10 to 13 and reads of the next
       frame start in its cycle 3, so every read sees all earlier bumps.
   * - Two engines accept tracks in the same cycle
     - The merge takes them in round-robin order. The interleaving of engines
       on ``trk_*`` is free; the order of one engine's tracks is fixed.
   * - Back-pressure on ``trk_tready``
     - Delays tracks and may stall engines by whole frames. It never changes
       which tracks are accepted, their hits, scores or each engine's order.
   * - A commit during an event
     - The new configuration takes effect at the first event that starts
       after the transfer reaches the core. Every event runs on one complete
       committed configuration.
   * - A counter read while it counts
     - Counters are read from the snapshot that ``SNAPSHOT`` takes at one
       frame boundary. An increment in that frame boundary's cycle is not in it.
   * - A core reset alone
     - See `Resets`_.
   * - An APB reset alone
     - See `Resets`_.

Resets
------

Each reset is synchronized to its own clock by two flip-flops, and the logic
takes a registered copy of the synchronized reset. Count the rising edges of
the domain's clock from the first one after the pin changes. The logic is reset
at edges 4 onwards after the pin falls, up to and including edge 3 after it
rises. The stream ready and valid output flip-flops are cleared at edge 3
after the pin falls and can set again at edge 4 after it rises. A transfer can
therefore complete at edges 1 to 3 after the pin falls, and is then lost in the
reset, but never from edge 4 after the fall up to edge 4 after the rise. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and
``apb_presetn`` for at least 4 ``apb_pclk`` cycles.

Core reset alone. Every stream ready and valid output falls at a clock edge no
later than the edge at which the logic behind it enters reset, and stays low
until it has left reset, so no transfer completes on a stream while the core is
in reset. Engines, FIFOs, counters, ``SNAPSHOT_VALID`` and the core copy of
the configuration are cleared, so counter reads return 0 until the next
``SNAPSHOT``. The event that was in progress is lost: its tracks stop, and no
trailer is sent for it. After the reset:

* ``hit_tready`` and ``cand_tready`` stay low until the APB side has sent the
  last committed configuration again, which takes about four ``apb_pclk``
  cycles. The configuration is never the reset one unless nothing was
  committed.
* The block then drops hit beats up to the next one with ``first`` set, and
  counts them in ``RESYNC_HITS``. That beat starts the next event.
* The block counts the events that core resets cut after their first hit
  beat was taken and before their candidate beat with ``tlast`` was. The
  count outlives the core reset. The candidate phase of the next event first
  drops that many candidate tails, each up to and including its beat with
  ``tlast``, whatever their parity and sector, and counts their beats in
  ``RESYNC_CANDS``. Only then does it take the event's own beats. A transfer
  at edges 1 to 3 after the pin falls counts as taken.
* The count holds up to 255, so at most 255 cut events may wait on the
  candidate stream at once.

So the stream sources need no reset of their own: the block finds the next
whole event on each stream by itself, after any number of core resets.

Both resets together. The two resets are together when ``core_rst_n`` and
``apb_presetn`` are low at the same moment, however briefly. Resets together
also clear the count of cut events, so once both pins are high, restart both
stream sources at the first beat of a whole event. After either reset alone,
let the sources go on. At power-up, hold both pins low together for at least
8 ``core_clk`` cycles.

The block tells on ``core_clk`` whether the two resets met, so near the end of
one reset the start of the other could go either way. Two timings are
therefore not allowed:

* ``core_rst_n`` falling within 8 ``core_clk`` cycles after ``apb_presetn``
  rises.
* ``apb_presetn`` falling within 8 ``core_clk`` cycles before ``core_rst_n``
  rises.

At every other timing the block clears the count exactly when the pins were
low together.

APB reset alone. The working registers and the committed set return to their
reset values. ``CORE_READY`` and ``SNAPSHOT_VALID`` show the core's state at
once, and counter reads return the last snapshot that the core took. The core
keeps its copy of the configuration, and events go on unchanged, until the next
commit. An access that was in progress when the reset arrived is
abandoned. A ``COMMIT`` or ``SNAPSHOT`` write abandoned this way may still take
effect in the core: later events may run on the abandoned commit's set, and
the snapshot may be taken.

Access to core-side state while the core is in reset. A ``SNAPSHOT`` write or a
counter read while the core is in reset or waiting for its configuration
completes at once with ``apb_pslverr`` and zero read data. So does a
``SNAPSHOT`` that is still waiting when a core reset arrives, and no snapshot
is taken for it, even when a short core reset ends before its request has
been withdrawn. The core takes a ``SNAPSHOT`` request only while it holds its
configuration, and after a core reset only once it has seen the request line
low, so ``SNAPSHOT_VALID`` stays 0 until the core has taken a ``SNAPSHOT``
written after the reset.

The APB side learns of a core reset through its synchronizer. An access whose
setup cycle ends up to 4 ``core_clk`` cycles plus 2 ``apb_pclk`` cycles (about
24 ns) after ``core_rst_n`` falls can still be answered as if the core were
running:

* ``STATUS`` reads as before the reset.
* A counter read returns the last snapshot whole, without an error.
* A ``COMMIT`` is taken, and its set reaches the core once the core has left
  reset.
* A ``SNAPSHOT`` write waits, and ends with ``apb_pslverr`` once the APB side
  sees the reset, after one to three wait states (fewer the later it starts).
  No snapshot is taken for it.

``CORE_READY`` falls on the APB side no later than ``SNAPSHOT_VALID``, so a
counter read never returns a cleared word without an error.

APB registers
-------------

The APB slave follows AMBA APB: a setup cycle, then access cycles until
``apb_pready``. Every access completes in its first access cycle, with two
exceptions. A ``SNAPSHOT`` write waits for the core (see `Counters`_). An
access whose setup cycle ends at edge k = 1 to 3 after ``apb_presetn`` rises
can find the APB logic still in reset. It then has up to 4 − k wait states,
until the logic has left reset, and takes effect after them.

Addresses are byte addresses of 32-bit registers; bits 1:0 of ``apb_paddr`` are
ignored. Unused bits read as 0. An address that is not listed reads 0, ignores
writes and ends with ``apb_pslverr``. A write to a read-only register (``ID``,
``STATUS`` or a counter) does nothing, and a read of ``CONTROL`` returns 0.
Both complete without ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x7A510106
     - Bits 7:0 are ``ENGINES``.
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0 ``COMMIT``: copy the working registers into the committed set
       and send it to the core. Bit 1 ``SNAPSHOT``: copy all counters into
       the snapshot, waiting until the core has done so. Both can be written
       together. A ``COMMIT`` while ``COMMIT_BUSY`` is set is ignored and
       ends with ``apb_pslverr``, also during a core reset and the resend
       after it. A write of 3 while ``COMMIT_BUSY`` is set and ``CORE_READY``
       is 1 still takes the snapshot, waiting for the core, and then ends with
       ``apb_pslverr``.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - Bit 0 ``COMMIT_BUSY``: a transfer to the core is in flight, or
       ``CORE_READY`` is 0. Bit 1 ``CORE_READY``: the core is out of reset
       and holds a configuration. Bit 2 ``SNAPSHOT_VALID``: a snapshot was taken since the last core reset.
   * - 0x010
     - ``MIN_HITS``
     - RW
     - 7
     - Bits 4:0. Fewest hits a candidate may keep. A write whose bits 4:0
       are below 3 stores 3, above 16 stores 16 (0x23 stores 3).
   * - 0x014
     - ``SHARE_LIMIT``
     - RW
     - 1
     - Bits 1:0. A hit is shared when its usage count is at least this. A
       write whose bits 1:0 are 0 stores 1 (0x104 stores 1).
   * - 0x018
     - ``W_HIT``
     - RW
     - 240
     - Bits 7:0. Score per hit.
   * - 0x01C
     - ``W_HOLE``
     - RW
     - 64
     - Bits 7:0. Score penalty per hole.
   * - 0x020
     - ``W_CHI``
     - RW
     - 16
     - Bits 7:0. Chi-square penalty in 1/256 per unit of chi-square.
   * - 0x040 + 4L
     - ``RADIUS[L]``
     - RW
     - 20 + 14L
     - Bits 7:0. The x coordinate of layer L (L = 0 to 15).
   * - 0x100
     - ``CYCLES``
     - RO
     - 0
     - Snapshot: ``core_clk`` edges counted from edge 4 after ``core_rst_n``
       rises (32 bits). A snapshot reads a multiple of 16.
   * - 0x104
     - ``EVENTS``
     - RO
     - 0
     - Snapshot: trailers sent (16 bits).
   * - 0x108
     - ``BAD_HITS``
     - RO
     - 0
     - Snapshot: hit beats with a bad sector (16 bits).
   * - 0x10C
     - ``BAD_CANDS``
     - RO
     - 0
     - Snapshot: candidate beats with a bad sector (16 bits).
   * - 0x110
     - ``RESYNC_HITS``
     - RO
     - 0
     - Snapshot: hit beats dropped while finding the next event (16 bits).
   * - 0x114
     - ``RESYNC_CANDS``
     - RO
     - 0
     - Snapshot: candidate beats dropped for their parity (16 bits).
   * - 0x200 + 0x40·E + 0x00
     - ``ACCEPTED[E]``
     - RO
     - 0
     - Snapshot, engine E: tracks accepted (16 bits).
   * - 0x200 + 0x40·E + 0x04
     - ``STRIPPED[E]``
     - RO
     - 0
     - Candidates stripped and reinserted (16 bits).
   * - 0x200 + 0x40·E + 0x08
     - ``DROPPED[E]``
     - RO
     - 0
     - Candidates dropped in the resolve phase, zero determinant included
       (16 bits).
   * - 0x200 + 0x40·E + 0x0C
     - ``LOAD_DROPPED[E]``
     - RO
     - 0
     - Candidates dropped at load: too few hits, or a zero determinant
       (16 bits).
   * - 0x200 + 0x40·E + 0x10
     - ``ZERO_DET[E]``
     - RO
     - 0
     - Fits with a zero determinant, at load or in the resolve phase
       (16 bits).
   * - 0x200 + 0x40·E + 0x14
     - ``OVERFLOW[E]``
     - RO
     - 0
     - Candidates beyond the 256 that fit (16 bits).
   * - 0x200 + 0x40·E + 0x18
     - ``DECISIONS[E]``
     - RO
     - 0
     - Resolve decisions: accepts, strips and drops (16 bits, wraps).
   * - 0x200 + 0x40·E + 0x1C
     - ``HOLDS[E]``
     - RO
     - 0
     - Frames whose popped candidate was held by the accept rule (16 bits).
   * - 0x200 + 0x40·E + 0x20
     - ``MAX_LOOP[E]``
     - RO
     - 0
     - Largest rescore-loop latency seen, in cycles (8 bits).

Engine registers exist for E below ``ENGINES``; the rest of 0x200 to 0x3FF
behaves as an unlisted address. All counters count from the last core reset
and wrap.

Configuration
~~~~~~~~~~~~~

The working registers (``MIN_HITS`` to ``W_CHI`` and ``RADIUS[0]`` to
``RADIUS[15]``) are read and written freely. A ``COMMIT`` copies all of them at
once into the committed set and starts a transfer to the core at the end of the
write's setup cycle, so an event that starts before the write completes may
already run on the new set. ``COMMIT_BUSY`` is set until the core has taken the
whole set, which it does only between events: after a trailer has been taken
and before the first hit beat of the next event. The next event then runs on
it. After every core reset the APB side sends the committed set again by
itself, and ``CORE_READY`` rises once the core holds it.

Counters
~~~~~~~~

A ``SNAPSHOT`` write raises a request that the core takes at its next frame
boundary (every 16 ``core_clk`` cycles). The core copies every counter in that
cycle, and the write completes after the answer returns. While the core runs,
the write has 4 or 5 wait states. Counter reads then return the snapshot
without waiting. Take differences of two snapshots to measure rates: both are taken at frame
boundaries.
