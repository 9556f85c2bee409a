RTL freeze
==========

The RTL is frozen at the content of ``rtl/`` at commit ``bcd10fa``, unchanged
since, on the outline below. A later RTL change needs a reason from a report, a
review finding or a failing test, and that reason goes into its commit message
and into this record.

Frozen outline
--------------

Set by :doc:`layout_2`, on the 190,724-cell netlist of
:doc:`trial_synthesis_2`, and kept by every layout since.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die, width x height
     - 332.046 x 277.02 um
   * - Die area
     - 91,983 um²
   * - Core, width x height
     - 329.886 x 274.86 um, 90,672 um²
   * - Aspect ratio
     - 1.199:1, long edges north and south
   * - Starting utilization
     - 62.6% of the core at the floorplan (target 62%)
   * - Utilization after routing
     - 72% (:doc:`layout_5`)

What stood at the freeze
------------------------

* The bench passes 11 of 11 runs, and gate simulation 22 of 22; coverage
  98.97% of lines and 98.11% of branches; mutants 29 of 30 and 19 of 20 in
  control (sign-off's bench, gatesim, coverage and mutants groups,
  :doc:`signoff_3`).
* Synthesis and the final netlist are proved equal to the RTL by the
  equivalence checker (``make equivalence``, ``make pnr-equivalence``).
* Workload: 375.0 decisions per 1,000 cycles in the resolve phase and a
  rescore loop of 28 cycles (bench ``workload``).

Known weaknesses carried past the freeze, each left as it stands and listed:

* A SNAPSHOT request overtaken by a core reset shorter than the
  synchronizer's round trip can still set SNAPSHOT_VALID afterwards, with
  words read before the reset.
* Two mutants survive the bench, and change no output by the reasoning in the
  README: the frame timer's carry compare and the scorer's ``w_chi_3``
  enable. A third, the engine control's finished state, is caught by the
  ``trailer_hold`` run since ``5df17e7``.
* The block is 2.3 times the specification's estimate of 82,000 cells
  (``doc/design_review.rst`` S2).

Change after the freeze
-----------------------

One RTL change followed the freeze, for the first weakness above. The bench
run ``snapshot_reset`` was added first (``7c92cda``) and failed on the frozen
RTL in 122 of 320 phases: a ``SNAPSHOT`` write, then a 16-cycle core reset at
each phase of the round trip, and ``SNAPSHOT_VALID`` read 1 afterwards. The
core now takes a request only once it has seen it low after its reset
(``b37cf9c``, one flip-flop in ``config_sync``), and the run passes in every
phase. The outline stays as frozen. The block's registers went from 39,997 to
39,998.

Changes for release 1.1
-----------------------

Release 1.1 recovers standard-cell area and idle power without changing the
function, the ports or the frame schedule. The reasons come from the size table
of the specification (nine units of over 2,000 registers, 38% of the
standard-cell area in registers) and from the idle power of release 1.0, of
which the configuration crossing drew 1.74 of 5.29 mW. Every change passes the
bench in 12 of 12 runs with the rescore loop at 28 cycles, the unit bench and
the equivalence check, and :doc:`register_recovery` gives the sizes by unit.
Registers are counted by ``make size-by-unit-synth``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Commit
     - Change and reason
     - Registers after
     - Standard cells after
   * - ``52028be``
     - Clock gates for the crossing's staging, configuration and snapshot
       words, which were clocked every cycle (idle power).
     - 39,998
     - 188,828
   * - ``db8ac3f``
     - The stores' capture flops hold the popped words, and the hold copies
       beside them go (a word held beside an SRAM).
     - 38,570
     - 185,312
   * - ``f710346``
     - The hit bump takes the last layer's word from the capture flops, and
       the kept words need three places per bank (a word held beside an
       SRAM).
     - 37,754
     - 181,272
   * - ``8998086``
     - No flops for constant bits or for bits that follow from the FIFO, the
       slot or the event (duplicate copies).
     - 37,458
     - 182,354
   * - ``b1b5be0``
     - The engines keep a candidate without its sector and parity (duplicate
       copies).
     - 37,410
     - 182,626
   * - ``fda3b4c``
     - The hit banks take ingress writes from the ingress's registers, not a
       second copy (a staging register that no slot uses).
     - 37,146
     - 180,426
   * - ``ae45c32``
     - The term units lose their input registers, and the scorer gains one
       delay stage, so that every result keeps its slot (a copy of the
       capture flops).
     - 36,156
     - 180,501
   * - ``1b936e2``
     - The track output data and skid load only with a beat, and the frame
       phase is the cycle counter's low bits (idle power, a duplicate).
       Synthesis kept multiplexers for the late enable.
     - 36,152
     - 182,378
   * - ``9811ae0``
     - The same loads with enables from flops, behind inferred gates.
     - 36,152
     - 179,637
   * - ``71f1642``
     - The engine's phase tells refits from loads along the arithmetic, and
       the scorer holds a load's score for its push (duplicate copies).
     - 35,960
     - 179,750
   * - ``0030535``
     - The fit sums take the candidate tag without a delay line (a copy of
       a still input).
     - 35,840
     - 180,358
   * - ``c432759``
     - The reset synchronizer's test bypass passes a gate of its own on a
       kept wire (sign-off's reset crossing: synthesis had merged the
       bypass into a hazard-free multiplexer whose redundant term left a
       path from ``core_rst_n`` into 3,329 registers with ``test_mode`` at
       0). No register changes.
     - 35,840
     - 180,294

The outline stays as frozen. The standard cells went from 190,560 to 180,294
and the registers from 39,998 to 35,840. The last row's count is that of
``make size-by-unit-synth`` on the synthesis that :doc:`signoff_6` rebuilt
from ``8041012``, whose synthesis inputs are those of ``c432759``; it matches
sign-off's own count (``synth_cells``). An earlier version of this table gave
179,620 there, which that rebuild did not reproduce. The cell counts between steps move by
up to 2,000 for reasons outside the changed units, because synthesis sizes the
solver's paths afresh in every run.

Release 1.2
-----------

Release 1.2 changes no RTL: ``rtl/`` is that of release 1.1, and ``git log
8041012..36104d2 -- rtl`` lists no commit. Its spare cells and clock changes
are all in the layout, and the locked bench passes unchanged
(:doc:`signoff_7`).
