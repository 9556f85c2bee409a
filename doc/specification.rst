Track ambiguity solver
======================

The track ambiguity solver resolves ambiguous track candidates for one detector
quadrant. Hits and candidates arrive from the track finders on two AXI4-Stream
inputs. Ingress steering sends each to the sector engine of its sector, where
the candidate is fitted with a straight line in two projections, scored, and
filed in a score bucket queue. The engine then takes the best candidate again
and again: a candidate whose hits no accepted track uses is accepted and sent
out on the track stream, and one that shares hits loses them, is refitted and
goes back into the queue. Six engines run side by side in one flat block,
``ambiguity_solver``, on ASAP7 at a 1.1 GHz core clock.

The ports, beat formats and registers are in :doc:`interface`. This page covers
how the block works, the arithmetic to the bit, the cycle schedule of an
engine, and the floorplan and clocking.

Block structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Count
     - Job
   * - ``ingress_steer``
     - 1
     - Boundary registers and skid buffers of both inputs, event phases, sector
       decode, the hit write path into the engines, a 4-deep candidate FIFO
       per engine, and the resynchronization after a core reset.
   * - ``sector_engine``
     - ``ENGINES``
     - One sector: stores, fit, score, queue and resolution.
   * - ``egress_merge``
     - 1
     - A 4-deep track FIFO per engine, round-robin merge, the trailer, and the
       output skid buffer.
   * - ``apb_regs``
     - 1
     - APB slave on ``apb_pclk``: working and committed configuration, status,
       counter reads.
   * - ``config_sync``
     - 1
     - Carries the committed configuration to the core and the counter
       snapshot request and answer between the clock domains.
   * - ``frame_timer``
     - 1
     - The 16-cycle frame count shared by all engines, and the cycle counter.
   * - wrappers
     -
     - ``sram_256x128``, ``sram_256x64``, ``sram_256x34``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``.

Inside each ``sector_engine``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``engine_control``
     - Phases (idle, load, resolve, done), the frame schedule, SRAM slots,
       decisions and counters.
   * - ``bucket_queue``
     - 64 head pointers and a non-empty bitmap in flip-flops. Each bucket is
       a last-in first-out list linked through the fit z store.
   * - ``hit_store``
     - Four 256x34 banks of hit words, usage compare and bump.
   * - ``candidate_store``
     - The 256x128 store of hit lists.
   * - ``fit_store``
     - The two 256x64 fit records.
   * - ``term_unit`` (4)
     - One per hit bank: x, x², y, x·y, y², z, x·z, z² of one hit a cycle.
   * - ``fit_accumulate``
     - Sums the terms of kept hits, and of stripped hits for subtraction.
   * - ``fit_solver``
     - Determinant, the chi-square numerators of both projections.
   * - ``reciprocal``
     - The reciprocal of n times the determinant.
   * - ``scorer``
     - Chi-square, holes, score and bucket.
   * - ``loop_tracker``
     - The candidate in the rescore loop, its popped score, the accept rule
       and the loop latency.

Event flow
----------

An event passes through four phases.

Hit phase. The ingress takes hit beats at up to one a cycle and writes each
into its engine's hit bank ``layer[3:2]`` at address ``{layer[1:0], index}``,
with usage count 0. The hit phase ends with the beat that has ``hit_tlast``.

Candidate phase. The ingress sends each candidate to the 4-deep FIFO of its
engine. Each engine takes one candidate every four cycles at most (load, below).
The candidate phase ends with the beat that has ``cand_tlast``.

Resolve phase. An engine enters it at the first frame boundary after its FIFO
is empty, the candidate phase has ended and its last load has been pushed. It
pops one candidate a frame until its queue is empty and no candidate is in the
rescore loop, and is then done.

Trailer. When every engine is done and every track has left, the merge sends
the trailer. The engines return to idle, and the next event's hit phase opens
once the trailer has been taken.

The configuration in force for the whole event is the core copy at the start of
its hit phase. The core copy changes only between events (see
:doc:`interface`).

Stored words
------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Store
     - Macro
     - Word
   * - hit lists
     - ``fakeram_256x128``
     - ``[123:0]`` the slots and ID of the candidate beat as received,
       stripped slots cleared, ``[127:124]`` 0. The egress adds the sector
       and parity to each track.
   * - fit y
     - ``fakeram_256x64``
     - ``[19:0]`` Sy (signed), ``[47:20]`` Sxy (signed), ``[59:48]`` score,
       ``[63:60]`` hit count minus one.
   * - fit z
     - ``fakeram_256x64``
     - ``[19:0]`` Sz (signed), ``[47:20]`` Sxz (signed), ``[55:48]`` next
       candidate of the bucket list, ``[56]`` next is valid, ``[63:57]`` 0.
   * - hit bank 0 to 3
     - ``fakeram7_256x34``
     - ``[15:0]`` y, ``[31:16]`` z, ``[33:32]`` usage count.

A candidate's store address is its load order within the event and engine, 0 to
255. The macros have one port and no write mask, and a read gives its data one
cycle after the address, which a flip-flop captures at the end of that cycle.
The capture flops of the hit-list and fit stores, and of each hit bank, load
only in the cycle after a read of their macro, and hold the word until the
next read.

Fit arithmetic
--------------

Every quantity is an exact integer unless a rounding is stated. Division by a
power of two truncates toward minus infinity (an arithmetic shift right).

Terms of one hit
~~~~~~~~~~~~~~~~

A hit on layer L has x = ``RADIUS[L]`` (unsigned, 0 to 255), and y and z from
its word (signed 16 bits). Its terms are x, x², y, x·y, y², z, x·z and z².

Sums of a candidate
~~~~~~~~~~~~~~~~~~~

For the set K of kept hits (all valid slots at load; after a strip, those that
remain):

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Sum
     - Definition
     - Width
   * - n
     - number of hits in K
     - 5 bits, 3 to 16 where used
   * - Sx, Sxx
     - Σx, Σx²
     - 12, 20 bits unsigned
   * - Sy, Sz
     - Σy, Σz
     - 20 bits signed
   * - Sxy, Sxz
     - Σx·y, Σx·z
     - 28 bits signed
   * - Syy, Szz
     - Σy², Σz²
     - 35 bits unsigned

Sy, Sxy, Sz and Sxz are stored in the fit records. When hits are stripped, the
stripped hits' terms are subtracted from the stored sums. Syy and Szz are never
stored: they are summed afresh over the kept hits on every pass. n, Sx and Sxx
follow from the kept layers and the radii.

Chi-square numerator
~~~~~~~~~~~~~~~~~~~~

For the y projection (z alike, with z in place of y):

.. code-block:: text

   D = n·Sxx − Sx²            determinant, 0 ≤ D < 2^24
   Q = n·Syy − Sy²            0 ≤ Q ≤ 2^38
   P = n·Sxy − Sx·Sy          signed, |P| < 2^31
   N = D·Q − P²               0 ≤ N < 2^62

N equals n·D times the sum of squared residuals of the least-squares line, so
it is exact, never negative, and needs no cancellation after the division. D is
the same for both projections. A candidate whose D is 0 is dropped and counted
in ``ZERO_DET``.

Reciprocal
~~~~~~~~~~

The divisor is m = n·D (3 ≤ m < 2^28). Its reciprocal is formed by
normalization, a table seed and one Newton-Raphson step:

.. code-block:: text

   e    = position of the leading one of m          (0 to 27)
   a    = (m << (31 − e)) >> 16                     16 bits, 2^15 ≤ a < 2^16
   t    = a[14:9]                                   seed index, 6 bits
   r0   = SEED[t] = floor(2^23 / (129 + 2t))        16 bits
   p    = a · r0                                    32 bits
   d    = 2^32 − p                                  32 bits
   r1   = (r0 · (d >> 15)) >> 16                    16 bits

r1 / 2^16 approximates 2^15 / a, and so 2^e / m, within a relative error of
2^-13.

Chi-square
~~~~~~~~~~

For each projection:

.. code-block:: text

   Nt   = N >> e
   chi  = 65535                         if Nt ≥ 2^17
   chi  = min(65535, (Nt · r1) >> 16)   otherwise

The candidate's chi-square is min(65535, chi_y + chi_z). Against the exact sum
of squared residuals c of each projection, ``|chi − c| ≤ 2 + c/4096`` while chi is
below 65535. The reference model checks this bound against a double-precision
least-squares fit on random full-range tracks.

Building the products
~~~~~~~~~~~~~~~~~~~~~

The RTL writes each product as an operator, split and registered by hand where
the 909 ps stage needs it (D·Q is formed from the two halves of D in one stage
and joined in the next), and leaves the partial products and their reduction to
synthesis. Synthesis builds these products, the squares included, from radix-4
recoded digits, as in *Multipliers, Algorithms and Hardware Designs*, "Modified
Booth's Recoding" and "Radix-4 Multipliers", and adds the rows of each
expression in one carry-save tree with one carry-propagate adder at its end, as
in "Using Carry-Save Adders" of the same survey. The y and z projections share
one datapath, z one cycle behind y, because the engine starts a fit at most
once every four cycles.

Hand-written forms were compared with the operators in one term unit and in
the fit solver, at synthesis and after placement of each unit alone
(``runs/refit_products``). They were a squarer that forms each cross product
once at twice its weight (the survey's "Squaring"), radix-4 Booth recoding as
in *Booth Multiplier, Pipelined Radix-4 and Radix-8*, section 3.5, "Improvised
Booth Multiplier (Radix 4)", and both with a hand-written tree of 3:2 counters
(the survey's "Wallace and Dadda trees") or with their rows added by synthesis.
Every form met the 909 ps clock, and at the block's synthesis effort none was
smaller or drew less power on the unit testbench's activity:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Form, placed, against the operators
     - Term unit area
     - Term unit power
     - Solver area
     - Solver power
   * - Folded squares
     - +12.0%
     - +4.7%
     - +7.4%
     - +1.5%
   * - Folded squares, carry-save tree
     - +22.6%
     - +13.6%
     - +15.8%
     - +24.3%
   * - Radix-4 Booth
     - +49.8%
     - +38.4%
     - +29.5%
     - +28.3%
   * - Radix-4 Booth, carry-save tree
     - +62.6%
     - +48.3%
     - +42.4%
     - +56.8%

The survey counts a squarer as far cheaper than a multiplier of its width.
That holds against rows of AND gates, but radix-4 digits already halve the
rows, and each folded bit still needs a gate of its own, so the two came out
close and the hand form lost on its gates. The products therefore stay
operators.

Score and bucket
~~~~~~~~~~~~~~~~

.. code-block:: text

   holes  = (last kept layer − first kept layer + 1) − n
   raw    = W_HIT·n − W_HOLE·holes − ((W_CHI·chi) >> 8)
   score  = min(4095, max(0, raw))                  12 bits
   bucket = score >> 6                              0 to 63

A higher score is better. A rescored candidate's score is clamped to at most the
score it was popped with, so a candidate never rises in the queue.

Load
----

An engine takes the candidate at the head of its FIFO at most once every four
cycles:

1. A candidate with fewer than ``MIN_HITS`` valid slots is dropped and counted
   in ``LOAD_DROPPED``. It gets no store address.
2. If the engine already stores 256 candidates of this event, the candidate is
   dropped and counted in ``OVERFLOW``.
3. Otherwise it gets the next store address, its beat is written to the hit
   list store, and its 16 hit words are read, four from each bank.
4. It is fitted over all its valid slots. With D = 0 it is dropped and counted
   in ``ZERO_DET`` and ``LOAD_DROPPED``. Otherwise its sums and score are
   written to the fit records and it is pushed onto the head of its bucket.

Loaded candidates are pushed in the order they arrived.

Resolve
-------

Resolution runs in frames of 16 cycles that start together in every engine. A
frame is active unless it is stalled: a frame stalls when, at its cycle 0, the
engine's track FIFO is full. A stalled frame does nothing at all, and a push that
falls due in it waits for the next active frame. Stalls therefore change only
when things happen, never what happens.

In each active frame j the engine does, in order:

1. Pop. If its queue is not empty, it takes the candidate C at the head of the
   highest non-empty bucket. C's popped score s is the score in its fit y word.
2. Check usage. Every valid slot of C whose hit has a usage count of at least
   ``SHARE_LIMIT`` is shared.
3. Decide:

   * No shared hit, and the candidate R in the rescore loop (if any) has a
     popped score above s: hold. C is pushed back unchanged and ``HOLDS``
     counts.
   * No shared hit otherwise: accept. Every valid slot's usage count is
     incremented, saturating at 3, and C is sent out as a track with score s.
     ``ACCEPTED`` and ``DECISIONS`` count.
   * Shared hits, and fewer than ``MIN_HITS`` would remain: drop. ``DROPPED``
     and ``DECISIONS`` count.
   * Shared hits otherwise: strip. The shared slots are cleared in C's hit
     list, their terms are subtracted from the stored sums, and C is refitted
     over the kept hits. With D = 0 it is dropped (``DROPPED``, ``ZERO_DET``
     and ``DECISIONS`` count). Otherwise its new score is min(new score, s),
     C enters the rescore loop, and ``STRIPPED`` and ``DECISIONS`` count.

4. Push, in this order: C if it was held, then the candidate that entered the
   rescore loop in the previous active frame, with its new sums and score.

The candidate in the rescore loop during frame j is the one stripped in the
previous active frame. Its popped score stands for it until it is back in the
queue, and the rule compares full 12-bit scores, not buckets. An engine is done
when, at the start of an active frame, its queue is empty and no candidate is in
the loop.

Because every step is tied to the frame, an event's outcome depends only on the
event and the configuration. The reference model follows this order, and the
testbench compares each engine's tracks in order.

Frame schedule
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Stall check. Pick the top non-empty bucket and take its head pointer.
   * - 1
     - Read the hit list, fit y and fit z words of the popped candidate.
   * - 2
     - Read data out of the macros, registered at the end of the cycle.
   * - 3
     - Unlink: the bucket head takes the next pointer from fit z. Read the
       hit words of layers 4b (b = bank 0 to 3).
   * - 4 to 6
     - Read the hit words of layers 4b+1 to 4b+3.
   * - 5 to 8
     - Hit words registered, usage compared, terms formed and summed.
   * - 9
     - Decide.
   * - 10
     - Push a held candidate, or write a stripped candidate's new hit list.
   * - 10 to 13
     - Write the bumped usage words of an accepted track, four per bank.
   * - 11
     - Push the candidate that entered the rescore loop in the previous
       active frame.

The rescore loop of a candidate popped at cycle 0 of frame j ends with its push
in cycle 11 of frame j+1, and it is back in its bucket from cycle 12, 28 cycles
after its pop. ``MAX_LOOP`` records this latency, plus 16 cycles for each
stalled frame in between. The loop's arithmetic (the refit, reciprocal,
chi-square and score) runs from cycle 9 of frame j to cycle 10 of frame j+1.

Throughput
~~~~~~~~~~

With no stalled or held frames, each engine decides once a frame, so six
engines give 6/16 = 0.375 decisions a cycle in the resolve phase. The rate over
whole events is lower, because the hit and candidate phases and the drain come
in between: a full event of 1,024 hits and 256 candidates for each engine takes
at least 6,144 cycles of hits, 1,024 of loading and 4,096 of resolving.

Size
----

The requirements estimated about 82,000 standard cells and 42 SRAM macros. The
synthesized netlist has 190,560 cells and 39,998 registers, 2.32 times the
estimate, with the 42 macros as planned. The corrected planned size is the
count of that netlist by unit, made by ``make size-by-unit`` with
``scripts/size_by_unit.py``. Only registers, clock gates and macros keep their
unit's name after flat synthesis, so the script gives every other cell to the
unit whose registers it feeds. Register counts are exact, and cell counts of
the smaller units can be off by a third, against a run that kept the modules
apart. The last column compares each row with an even share of the estimate
over the 20 rows (4,100 cells).

.. list-table::
   :header-rows: 1
   :widths: 26 13 12 13 10

   * - Unit (instances)
     - Cells
     - Registers
     - Area (um²)
     - Even shares
   * - ``fit_solver`` (6)
     - 39,517
     - 3,324
     - 5,312.5
     - 9.6
   * - ``term_unit`` (24)
     - 36,869
     - 4,800
     - 5,095.8
     - 9.0
   * - ``fit_accumulate`` (6)
     - 22,799
     - 2,886
     - 3,017.1
     - 5.6
   * - ``scorer`` (6)
     - 13,101
     - 1,254
     - 1,690.1
     - 3.2
   * - ``bucket_queue`` (6)
     - 12,825
     - 3,690
     - 1,820.4
     - 3.1
   * - ``fit_store`` (6)
     - 12,086
     - 5,238
     - 2,242.9
     - 3.0
   * - ``hit_store`` (6)
     - 11,084
     - 4,536
     - 1,888.2
     - 2.7
   * - ``egress_merge``
     - 7,486
     - 3,839
     - 1,552.1
     - 1.8
   * - ``reciprocal`` (6)
     - 7,445
     - 426
     - 925.6
     - 1.8
   * - ``candidate_store`` (6)
     - 6,735
     - 2,364
     - 1,094.2
     - 1.6
   * - ``engine_control`` (6)
     - 5,890
     - 1,818
     - 898.7
     - 1.4
   * - ``ingress_steer``
     - 4,865
     - 3,825
     - 1,259.5
     - 1.2
   * - ``config_sync``
     - 3,801
     - 1,269
     - 581.5
     - 0.9
   * - Other units and glue
     - 6,057
     - 729
     - 628.0
     - 1.5
   * - Total
     - 190,560
     - 39,998
     - 28,006.6
     -

The large differences have these reasons:

* ``fit_solver`` forms the exact chi-square numerator N = D·Q − P² (R1 of
  ``doc/design_review.rst``), about 2,400 partial-product bits a pass, with
  D·Q split in two products to meet the clock.
* ``term_unit`` is one per hit bank, four per engine, so that the four banks'
  hits are formed in one cycle. Each forms three 16-bit squares and two 9×16
  products.
* ``fit_accumulate`` adds eight terms from four banks each cycle into nine
  exact sums up to 35 bits wide, and subtracts stripped hits.
* ``bucket_queue`` keeps 64 heads and the bitmap in flip-flops, with a
  64-to-1 lookup.
* ``fit_store``, ``hit_store`` and ``candidate_store`` hold staging, read
  capture and held words beside their SRAMs (500 flip-flops of staged fit
  records and 544 of kept hit words in each engine).
* ``egress_merge`` and ``ingress_steer`` keep six 4-deep FIFOs of 144 and 128
  bits in flip-flops.

Layout adds repair, hold, clock tree and port buffers on top, so the final
netlist holds about 1.5 times the synthesized cell count. ``make
size-by-unit`` prints both netlists.

The table above is the netlist of release 1.0. Release 1.1 removes the
registers that the frame schedule does not need, unit by unit as below, and
brings the block to 35,840 registers (next section).

Registers of the large units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each table below gives the register groups of one unit of over 2,000
registers in release 1.0, for one instance unless the unit is counted whole,
with the frame cycle in which each is read. A group goes when the schedule can
do without it: a word that the SRAM's capture flops can hold instead, a bit
that is constant or follows from another, or a copy of a register one cycle
later. The frame schedule, the push slots, the rescore loop of 28 cycles and
the FIFO depth of 4 stay as they are. The counts are those of ``make
size-by-unit-synth`` before and after the change.

.. list-table:: ``fit_store``, 873 registers in an engine in release 1.0, 748 now
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - ``staged``
     - 4 × 123
     - Sums, count, kept mask and address of a fitted candidate from its
       stage to its push, 14 cycles later, one slot for each of up to four
       loads in flight. The kept mask and count are read 5 cycles after
       the stage, the rest at the push.
     - Kept. The address's low two bits are the slot itself and are no
       longer stored (8 bits less).
   * - ``y_wdata``, ``z_wdata``, ``macro_address``
     - 64, 57, 8
     - The registered request, read by the macros in the next cycle.
     - Kept, since every SRAM input comes from a flop. The seven constant
       bits of the fit z word lost their flops.
   * - ``read_y``, ``read_z``
     - 64, 57
     - The words of the popped candidate, captured in cycle 3 and read
       from cycle 3 (unlink) to cycle 10: the stored sums for the strip
       from cycle 7, the popped score at the decision, the track's count
       and score, and the sums of a relink.
     - Kept. They now load only after a read, and only a pop reads these
       stores, so they hold the popped words to the next pop.
   * - ``held_y``, ``held_z_sums``
     - 64, 48
     - A copy of the popped words, taken in cycle 3, read from cycle 4 to
       the next pop.
     - Removed. The capture flops hold the same words over the same cycles.

.. list-table:: ``hit_store``, 756 registers in an engine in release 1.0, 574 now
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - ``captured``
     - 4 × 34
     - The word read from each bank, read in cycles 5 to 8 by the usage
       compare and the term units.
     - Kept. Each bank's flops now load only after a read of that bank.
   * - ``kept_word``
     - 4 × 3 × 34
     - The read words of layers 4b to 4b+2, written back with their usage
       bumped in cycles 10 to 12.
     - One place of four per bank removed. The word of layer 4b+3 stays in
       ``captured`` until its bump in cycle 13, because no bank is read
       again before then.
   * - ``ingress_we``, ``ingress_address``, ``ingress_word``
     - 4, 8, 34
     - The ingress write, one cycle after the ingress's own register of the
       same hit for this engine.
     - Removed. The banks take the write from the ingress's register, one
       cycle earlier, within the four cycles of settling before any load.
   * - Read flags, layer, valid bits, ``shared_mask``
     - 30
     - The read in flight and the shared slots, read at the decision in
       cycle 9.
     - Kept.

.. list-table:: ``candidate_store``, 394 registers in an engine in release 1.0, 259 now
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - ``write_word``, ``macro_address``, control
     - 124, 8, 3
     - The registered request. In a load the word is also read for the
       candidate's hit count and its four hit reads.
     - Kept, without the sector and parity bits.
   * - ``held_word`` (the capture flops)
     - 124
     - The popped hit list, captured in cycle 3 and read for the bank
       addresses (cycles 3 to 6), the decision and strip (cycle 9) and the
       track (cycle 10).
     - Kept, loading only after a read, so that it holds the hit list to
       the next pop.
   * - Separate hold register of the hit list
     - 128
     - A copy of the capture flops from cycle 4 on.
     - Removed, as in the fit store.

.. list-table:: ``term_unit``, 200 registers each in release 1.0, 160 now
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - ``x_1``, ``y_1``, ``z_1``
     - 40
     - The hit and its radius, one cycle after the hit store's capture
       flops.
     - Removed. The terms are formed straight from the capture flops. The
       term latency falls from 2 to 1 and the scorer's last delay stage
       grows by one cycle, so the score and every push arrive in the same
       cycle as before.
   * - Terms and the linear values
     - 160
     - Read by ``fit_accumulate`` in the next cycle.
     - Kept.

.. list-table:: ``fit_accumulate``, 481 registers in an engine in release 1.0, 439 now
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - Flag delay line
     - 12 a stage
     - The hit flags, lined up with the terms.
     - One stage of two removed with the term units' input register.
   * - Tag delay line and the partial sums' tag
     - 20, 10
     - The candidate's tag, carried to the sums.
     - Removed. The tag stays still from the candidate's first hit read to
       its first partial sum, where the sums now take it.
   * - Partial sums of four banks
     - 197
     - Read in the next cycle by the running sums.
     - Kept. The four banks' terms do not add into the running sums within
       one cycle.
   * - Running sums, kept mask, tag
     - 230
     - Read by the solver in the cycle after the last layer.
     - Kept.

.. list-table:: ``fit_solver``, 554 registers in an engine
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - Sums kept for the z pass
     - 121
     - The z sums, read one cycle after the y pass, because the running sums
       change with the next candidate.
     - Kept.
   * - Pipeline of D, m, Q, P and N, and the reciprocal
     - 433
     - Each stage read in the next cycle, the y numerator held one cycle to
       meet the z numerator.
     - Kept. Every stage carries a product that needs its own cycle at
       909 ps, and the unit bench checks both numerators.

.. list-table:: ``bucket_queue``, 615 registers in an engine
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - ``head``, ``occupied``
     - 512, 64
     - The queue itself: a head pointer and a flag for each of 64 buckets,
       read at the pop, the unlink and every push.
     - Kept. No spare macro port exists for them.
   * - Top bucket pick
     - 39
     - The two-cycle pick of the top bucket, read at cycle 15.
     - Kept, as the schedule's pick.

.. list-table:: ``egress_merge``, 3,839 registers in release 1.0, 3,743 now
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - Track FIFOs
     - 6 × 4 × 140
     - Up to four tracks of each engine until the merge takes them.
     - Kept at depth 4, without the sector and parity bits, which the merge
       adds from the engine's number and the event's parity. The parity
       stays still from the event's first hit until its trailer, by which
       time every FIFO has drained.
   * - Output register and skid
     - 146, 145
     - The beat on ``trk_*``, and a beat taken while the output stalls.
     - Kept. Their data bits now load only while a beat can come (see
       Clocks and resets).
   * - Counts, round robin, trailer, control
     - 92
     - Read at the merge and the trailer.
     - Kept.

.. list-table:: ``ingress_steer``, 3,825 registers in release 1.0, 3,727 now
   :header-rows: 1
   :widths: 20 10 36 34

   * - Group
     - Bits
     - Holds, and when it is read
     - Outcome
   * - Candidate FIFOs
     - 6 × 4 × 124
     - Up to four candidates of each engine until its load.
     - Kept at depth 4, without the sector and parity bits, which the
       engines no longer read.
   * - Skid buffers
     - 2 × 129, 2 × 48
     - The two boundary entries of each input stream.
     - Kept. The candidate entries lost the parity bit, which only the
       stale check at the port reads.
   * - Hit write registers
     - 6 × 43
     - The hit for each engine, now written into its bank straight from
       here.
     - Kept.
   * - Counters, phase and control
     - 139
     - Read by the snapshot and the phase logic.
     - Kept.

Three groups were looked at and kept. The hit banks' kept words could go if
the words were read again after the decision, but that moves the bumps past
cycle 13 and adds four reads of each bank for every accepted track, and a
read costs more power than the flip-flops save. The staged fit records cannot
be written before the push, because the fit z word holds the bucket link that
only the push knows and the macros have no write mask. The scorer's copies of
the weights are read in later stages than they are taken, and the unit bench
changes the weights from one candidate to the next.

Clocks and resets
-----------------

``core_clk`` clocks everything but the APB slave, and ``apb_pclk`` clocks the
APB slave. The two are asynchronous, and only ``config_sync`` crosses between
them: a four-phase request and answer for each direction of transfer, through
two-flop synchronizers, with the data held still while the request is up.

Each reset passes through ``reset_sync``, two flip-flops that assert and release
on the clock edge. In ``test_mode`` the pin drives the synchronized reset
directly, through a gate with ``test_mode`` on a kept wire of its own, so that
with ``test_mode`` at 0 the pin reaches only the synchronizer's first stage,
as sign-off's reset crossing check asks. Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous one. While the synchronized core reset is
asserted, every clock-gate enable is forced on, so that synchronous resets reach
the flip-flops behind the gates. The stream ready and valid output flip-flops
are cleared one cycle ahead of the rest of the core logic and released one
cycle after it, so that no transfer completes while the logic behind them is in
reset.

Two pieces of core state outlive a core reset on purpose. The ingress counts
the events that a core reset cut before their last candidate beat (an 8-bit
count and a flag for the event in progress), because the one parity bit of a
candidate beat can't tell a cut event's candidates from those of the event two
later. Only the two resets together clear the count, as at power-up.

The count is cleared at the ``core_clk`` edges at which the core logic is in
reset and a copy of the APB reset, taken through four more flip-flops after
the core side's synchronizer, is asserted too. Count the edges from the first
one after a pin changes, and allow a synchronizer to resolve a sample one edge
late. The core logic is then in reset from edge 4 or 5 after ``core_rst_n``
falls to edge 3 or 4 after it rises, and the copy is asserted from edge 7 or 8
after ``apb_presetn`` falls to edge 6 or 7 after it rises. A core reset that
falls before ``apb_presetn`` rises always meets the copy, and one that rises
before ``apb_presetn`` falls never does. The two may or may not meet only when
``core_rst_n`` falls up to 4 cycles after ``apb_presetn`` rises, or
``apb_presetn`` falls up to 5 cycles before ``core_rst_n`` rises. The
interface rules out 8 cycles on each side, which leaves room for the reset
pins' wires. Without the four flip-flops, the uncertain timings would lie
inside a short overlap at the end of an APB reset and just after the end of a
core reset, where the interface's rule for the stream sources leaves no
choice. In ``test_mode`` the clear takes the pin directly.

The snapshot words have no reset, so that they change only while a snapshot
request is up, and the APB side reads them as zero while ``SNAPSHOT_VALID`` is
0. The core clears its snapshot-valid flag one cycle after ``config_valid``,
so that the APB side never sees ``SNAPSHOT_VALID`` fall before
``CORE_READY``. The core also takes a snapshot request only while it holds its
configuration.

Clock gating. Each engine has a root clock gate, enabled while the engine is
not idle, in the hit phase, and in reset. The ingress and the egress each have
one too. The configuration crossing has three gates on ``core_clk`` for its
staging, configuration and snapshot words, each enabled only in the cycle in
which its word loads, and the configuration word, which has a reset, also in
reset. Synthesis
would not infer them, because the data or the enable of those words lies on a
bounded crossing path. The track output register and skid load their data only
while the egress gate's enable is up or a beat waits in the skid. With no
traffic, only the clock trunk, the stream ready and valid flops, the frame timer
with its cycle counter and the APB slave toggle.

Floorplan
---------

The block is a rectangle with its long edges north and south, at 1.2:1, sized
for 62% utilization at the floorplan. :doc:`floorplan` derives the outline,
the columns, channels, bands, pins and power grid from the synthesized netlist,
and ``scripts/check_layout.py`` holds every placed layout to them.

The floorplan follows the data flow. Candidates and hits enter at the north
edge, where a band holds the input registers, skid buffers and the six
candidate FIFOs. Six engine columns follow from west to east, engine 0 first.
In each column the hit-list store and the two fit stores stand one above
another at the west edge with their pins facing east, and the four hit banks
stand at the east edge with their pins facing west, so that every macro pin
faces the engine logic in the channel between them. Neighbouring columns meet
back to back. The track FIFOs and the merge sit where the six engine buses
meet, in the middle columns, so that only the merged beat crosses the die. The
output registers are held in a strip along the south edge above the ``trk_*``
pins. The APB slave is placed beside the configuration crossing, to which it
has far more wires than to its pins. The engine logic overflows its channels
into both bands.

Timing budgets
--------------

Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners. The long-life grade adds 4% of ageing on every cell delay to
the 5% on-chip variation. Each side takes the stricter of the two readings, the
product of the factors or their sum:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Derate
     - Product
     - Sum
     - Applied
   * - Cells, late
     - 1.05 × 1.04 = 1.092
     - 1.09
     - 1.092
   * - Cells, early
     - 0.95 × 0.96 = 0.912
     - 0.91
     - 0.91
   * - SRAMs, late (10% for a typical-only view)
     - 1.10 × 1.04 = 1.144
     - 1.14
     - 1.144
   * - SRAMs, early
     - 0.90 × 0.96 = 0.864
     - 0.86
     - 0.86
   * - Nets, late and early
     - 1.05, 0.95
     - 1.05, 0.95
     - 1.05, 0.95

The grade's ageing applies to cell delays alone, so nets keep the 5%.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Register to register, ``core_clk``
     - 909 − 25 ps uncertainty − about 30 ps setup leaves about 850 ps, or
       about 780 ps of underated logic, wire and clock-to-output.
   * - SRAM read to its capture flop
     - 218 ps clock-to-output × 1.144 = 249 ps, so the read data goes straight
       into a flop with no logic on the way.
   * - Into an SRAM
     - 50 ps setup × 1.144. Every SRAM input comes from a flop or one level of
       selection after it. Hold needs 50 ps at every corner, which hold repair
       meets with delay cells at the macro pins.
   * - ``cand_*``, ``hit_*`` in and out
     - 360 ps outside leaves 909 − 360 − 25 = 524 ps inside, counted from the
       mean clock arrival at the registers. Inputs go straight into flops, and
       only ``tvalid``, ``tlast`` and the mark and parity bits pass a few gates
       into the ready flop.
   * - ``trk_*`` in and out
     - 500 ps outside leaves 384 ps inside. Outputs come straight from flops.
   * - ``apb_*``
     - 4.5 ns outside each way of the 10 ns period.
   * - The clock-domain crossings
     - Bounded to one ``core_clk`` period, which the synchronizers' two stages
       and the handshake cover with margin.

The clock tree's insertion delay is not part of the port budgets, but the
registers at the ports must lie within the sign-off's port-skew window of the
mean arrival.

Clock tree and idle power
-------------------------

``core_clk`` enters at the middle of the west edge. Its trunk runs on M6 and M7
only to the die centre, where the eight root clock gates stand together: one
for each engine and one each for the ingress and the egress. Each gated tree
then runs from the centre to the unit it clocks. Placing the gates at the
centre keeps the ungated trunk short and gives every root gate the same
arrival, which costs a longer gated tree for the engines at the east and west
edges. Because those trees are gated at idle, the longer wires cost power only
under load. Leaf trees and the gates that synthesis infers for register
enables hang below the root gates. The SRAM clock pins join the leaf trees,
so that registers and macros are held together to 60 ps of skew. Clock nets
stay under 50 ps of transition and data nets under 90 ps.

The layout aims inside those limits, at 50 ps of skew and 45 ps of clock
transition, because a later metal-only change adds loads to leaf nets, and
routing widens the spread that the tree builder sees on its own estimate.
After the tree is built, a clock gate or tree buffer whose loads see more
than 36 ps on the placement's estimate takes the next drive strength. A late
leaf has the nearest driver above it strengthened, and an early leaf gets a
copy of its driver ahead of its registers, until the registers lie within
34 ps on that estimate. The estimate misjudges a routed leaf by up to 10 ps
either way, so once the layout is routed, its wires are extracted as
sign-off extracts them, by OpenROAD's extractor with the kit's via
resistance (the router's own extraction leaves the vias out and reads the
clock edges up to 7 ps sharp), and each leaf driver outside ±18 ps of the
median arrival on that extraction moves one threshold-voltage step, which
changes no wire. Then the driver of any clock net with a sink above 45 ps of
transition on that extraction takes one step faster as well. A long branch
whose driver is already at its fastest step stays above the aim: on release
1.5 six clock pins on three such branches read 46.7 to 47.9 ps at the slow
corner, under the 50 ps limit.

With no traffic the engines, the ingress FIFOs and the egress FIFOs are idle
and their root gates are closed. What still toggles is the trunk up to the root
gates, the stream ready and valid flops, the frame timer with its cycle counter,
the crossing's control flops and synchronizers, and the APB slave at 100 MHz.
The crossing's three gates (``u_config_sync.u_staging_gate``,
``u_config_sync.u_config_gate`` and ``u_config_sync.u_snapshot_gate``) hang on
``core_clk`` beside the root gates, but they are leaf gates placed beside their
words, not root gates. Under the sustained workload the engines' arithmetic, the
SRAMs and all six leaf trees run, so the idle power is a small share of the
full-load power. The limit is 15% of full load for the standard cells, with both
clocks running at the root, measured on the bench's workload and idle windows.

Spare cells
-----------

Release 1.2 holds clusters of spare cells in its base layers, so that a fault
found after tape-out can be fixed by a change of the metal layers alone. Each
cluster holds the same kit, chosen for the fixes that control logic needs: a
state bit, a gated enable, a term of a decode, a toggle and a polarity or
drive fix.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Cell
     - Count
     - Vt
     - Use
   * - ``SDFHx1`` scan flip-flop
     - 2
     - RVT
     - A state bit or a retimed control signal, as the design's registers
   * - ``ICGx1`` clock gate
     - 1
     - RVT
     - Clocks the cluster's flops, or gates a new enable
   * - ``NAND2x1``
     - 2
     - LVT
     - Decode terms, and with inverters any two-input function
   * - ``NOR2x1``
     - 2
     - LVT
     - Decode terms of active-low signals
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - LVT
     - A two-way select or a term added to an enable in one stage
   * - ``XOR2x1``
     - 1
     - LVT
     - Parity, a compare bit or a count step
   * - ``INVx3``
     - 2
     - LVT
     - Polarity fixes and moderate drive
   * - ``BUFx4``
     - 2
     - LVT
     - Drive on a lengthened net, or a hold delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - LVT
     - The cluster's own constants

A kit covers 2.245 um². Every input of a spare is on one of its cluster's
ties and every output is open, so the spares hold still. No spare uses SLVT,
so they lower the SLVT share a little. The budget is 1.5% of the standard-cell
area at placement, about 230 clusters or 520 um², which is 1.4% of release
1.1's standard-cell area.

The clusters are placed from the registers after global placement. A lattice
of diamonds of 24 um Manhattan radius covers the registers, each lattice
point that reaches registers moves onto the nearest of them, so that it stands
in the standard-cell area, and a register still out of reach gets a cluster of
its own. The 6 um between that radius and the 30 um requirement absorbs the
legalization. The rest of the budget goes to the control units: engine
control and bucket queue, ingress steering, egress merge, APB registers and
configuration crossing. Each gets three clusters and a share of the rest by
its register count, placed on the register nearest the centre of an equal
group of its registers. The spares are legalized once and then fixed, and
they keep their names (``spare_<cluster>_<kind>_<index>``) through every later
stage. The logic spares, the ties and the tie nets are also set as
``dont_touch``, so that no repair uses, sizes or removes them.

Spare flip-flops are clocked from their cluster's spare clock gate, whose
enable and test enable are on the low tie, and whose clock pin joins a leaf
of a gated branch after the tree is built. The leaf is chosen within 20 um
for a flop arrival near the median register arrival, so the spare clock pins
count as sinks within the skew window. This way, no register clock pin sits
on a constant, which sign-off would count as an unclocked register, and the
tree builder never meets a ``dont_touch`` cell on a leaf. The costs are an
``ICGx1`` clock pin on each of about 230 leaves, which toggles only while that
branch runs and so adds nothing at idle, and a few tenths of a picosecond on
those leaves. A change that uses a spare flop moves the gate's enable to the
high tie, which is one more metal edit.

Spare flip-flops stay off the scan chains. On a chain, with their gate's test
enable low, they would not shift, and a test enable on ``scan_en`` would need
the scan enable tree to reach every cluster. A spare flop that a change uses
is therefore not scanned unless the change also stitches it into a chain,
which takes two more metal edits. The scan checks of ``make pnr-check`` and
``make scan-sim`` exempt exactly the spare stage's list, and check that each
listed flop has its scan input, scan enable and D on ties.

Power grid and static drop
--------------------------

The limit is 2.5% of the supply on each rail. The SRAMs count at their stated
active power: 3 mW for each 256x128, 2 mW for each 256x64 and 1.5 mW for each
256x34, 13 mW an engine and 78 mW for the block, on top of the standard cells'
power under the workload. The grid is a mesh from the M1 and M2 rails up to
M8 and M9, with M5 straps that also reach the SRAMs' M4 supply pins. It is fed
from bump points on the M9 straps at a 40 um pitch, an assumption until the
chip's bump map is known. The 2.5% is the block's own share; the chip grid's
drop above the bumps comes on top of it.
