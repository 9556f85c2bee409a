Register recovery in the RTL
============================

Commits ``52028be`` to ``0030535``, judged at synthesis with ``make
size-by-unit-synth`` (flat netlist traced by unit) against release 1.0's RTL of
``a992ce9``. Each commit passed the bench (12 of 12 runs), the unit bench on
``tests/cases/arith`` and ``make equivalence``. Nothing here was placed or
routed, and no power was measured.

The specification's unit tables (Registers of the large units) give each
register group, the cycle in which it is read, and why it stayed or went.
:doc:`rtl_freeze` lists the commits.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Cells 1.0
     - Cells now
     - Registers 1.0
     - Registers now
     - Area 1.0 (um²)
     - Area now (um²)
   * - ``fit_solver`` (6)
     - 39,517
     - 38,953
     - 3,324
     - 3,324
     - 5,312.5
     - 5,260.5
   * - ``term_unit`` (24)
     - 36,869
     - 35,929
     - 4,800
     - 3,840
     - 5,095.8
     - 4,878.5
   * - ``fit_accumulate`` (6)
     - 22,799
     - 22,313
     - 2,886
     - 2,634
     - 3,017.1
     - 2,929.5
   * - ``scorer`` (6)
     - 13,101
     - 12,902
     - 1,254
     - 1,326
     - 1,690.1
     - 1,691.5
   * - ``bucket_queue`` (6)
     - 12,825
     - 12,446
     - 3,690
     - 3,690
     - 1,820.4
     - 1,797.3
   * - ``fit_store`` (6)
     - 12,086
     - 10,771
     - 5,238
     - 4,488
     - 2,242.9
     - 1,998.2
   * - ``hit_store`` (6)
     - 11,084
     - 9,372
     - 4,536
     - 3,444
     - 1,888.2
     - 1,540.4
   * - ``egress_merge``
     - 7,486
     - 7,472
     - 3,839
     - 3,743
     - 1,552.1
     - 1,518.9
   * - ``candidate_store`` (6)
     - 6,735
     - 5,090
     - 2,364
     - 1,554
     - 1,094.2
     - 820.0
   * - ``ingress_steer``
     - 4,865
     - 4,789
     - 3,825
     - 3,727
     - 1,259.5
     - 1,230.8
   * - ``config_sync``
     - 3,801
     - 2,666
     - 1,269
     - 1,269
     - 581.5
     - 482.2
   * - ``engine_control`` (6)
     - 5,890
     - 5,453
     - 1,818
     - 1,650
     - 898.7
     - 826.8
   * - Standard cells, whole block
     - 190,560
     - 180,358
     - 39,998
     - 35,840
     - 28,006.6
     - 26,472.7

The block loses 4,158 registers (10.4%), 10,202 cells (5.4%) and 1,534 um² of
standard-cell area (5.5%). Synthesis's own area figure, macros included, went
from 53,290 to 51,756 um². Clock gates go from 1,324 to 1,326. Register counts
are exact. Cell counts of a unit that no commit touched move by up to 3% from
run to run, because synthesis sizes the solver's critical paths afresh
(``fit_solver`` read 45,846 to 48,846 cells in the kept-apart run across these
commits). Synthesis's own worst slack, with ideal clocks, went from −142 to
−169 ps, and its layout estimate misses the clock by 11 ps as before, on the
solver's products in both.

The configuration crossing's 1,246 wide flip-flops keep their count but are now
clocked only when they load, which takes their enable multiplexers out
(``config_sync`` 3,801 to 2,695 cells). The scorer gains 72 registers for the
delay stage that keeps the score in its slot after the term units lost their
input registers (960).

One step failed and was replaced. The first form of the idle change to the
track output register and skid (``1b936e2``) took its enable from the push.
Synthesis judged that enable late and kept 289 multiplexed flip-flops on the
ungated clock, 637 cells more in ``egress_merge`` (7,382 to 8,019). Enables from
the skid's flag and the egress gate's enable (``9811ae0``) put them behind
inferred gates again.

A further change was tried and left out. Taking a refit's push score and
bucket from the scorer's output, in place of the loop tracker's copy (108
flip-flops), passed the bench. But it rests on the scorer holding the score
across frames stalled between the strip and the push, and a probe of the bench
found 952 stalled frames, none of them with a candidate in the loop, so that
case was never simulated.

Sign-off's design, bench, coverage and mutants groups pass on ``d95e240``
(the RTL of ``0030535``), with the bench figures of release 1.0 (28-cycle
rescore loop, 375 decisions per 1,000 cycles, 68,629 cycles)::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 398 s
   note: survivor 22 (all): rtl/frame_timer.sv:22: u_frame_timer.cycles_low[1] inverted ...
   note: survivor 97 (control): rtl/config_sync.sv:128: 'take_state == TAKE_IDLE' stuck at 1 ...

Survivor 22 is the frame timer's carry compare of release 1.0. Survivor 97 is
new, and changes no output either: it lets the staging word load again while the commit request
stays up, and the committed set is then still, because the APB side starts no
commit while the request or its answer is up. An APB reset changes the
committed set only two APB cycles after its pin falls, and the core masks the
request within three core cycles, so no reload takes the reset values.

Not checked here: timing after placement, the repair cells, and idle and
full-load power. The new crossing gates lie directly on ``core_clk`` and the
layout's clock set-up treats every wrapper gate there as a root gate, which the
layout scripts must tell apart before the next layout.
