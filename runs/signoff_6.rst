Sign-off 6: release 1.1, layout 11, whole run from a clean checkout
===================================================================

``make signoff`` in a fresh clone of commit ``8041012``, beside the locked
files, rebuilt synthesis and :doc:`layout_11` from the committed files and
then ran ``signoff run signoff/ambiguity_solver.toml --record -j 4 --out
build/signoff``, with nothing else running on the machine. The rebuilt final
DEF and netlist have the MD5 sums of layout 11 as first built (``706dc387…``
and ``89fe33dd…``). Every check ran, and the run ended with SIGNOFF PASS.
The whole ``make signoff``, synthesis and layout included, took 6,273 s
(22:06:07 to 23:50:40 UTC on 2026-12-23). It wrote its main figures to
``runs/signoff.csv``, which is committed as written.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 75 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  placement    4 of 4 items passed, 167 s
   PASS  grid         7 of 7 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  crossings    7 of 7 items passed, 1322 s
   PASS  rtl          7 of 7 items passed, 1934 s
   PASS  electrical   13 of 13 items passed, 2007 s
   PASS  parasitics   3 of 3 items passed, 2012 s
   PASS  slack        36 of 36 items passed, 2025 s
   PASS  corners      11 of 11 items passed, 2031 s
   PASS  macros       15 of 15 items passed, 2071 s
   PASS  power        4 of 4 items passed, 2336 s
   PASS  ir           2 of 2 items passed, 2709 s
   PASS  gatesim      24 of 24 items passed, 3463 s
   PASS  lvs          7 of 7 items passed, 3924 s
   PASS  exceptions   3 of 3 items passed, 4136 s
   PASS  constrained  19 of 19 items passed, 4136 s
   PASS  clocks       16 of 16 items passed, 4137 s
   PASS  sdc          23 of 23 items passed, 4137 s
   PASS  routing      6 of 6 items passed, 5162 s
   PASS  mutants      2 of 2 items passed, 5748 s
   PASS  drc          3 of 3 items passed, 5800 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ambiguity_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures
------------

.. code-block:: text

   setup/func/SS    +16.2 ps  trk_tready to u_egress.trk_tlast/D
   setup/func/TT    +140.6 ps, FF +205.4 ps, the same path
   hold/func/FF     +5.2 ps   g_engine[1] u_solver.u_projection p_2[3] to numerator[2]/SI
   hold/func/SS     +16.9 ps, TT +9.4 ps
   output setup/SS  +122.8 ps trk_tuser[8]; output hold/FF +53.8 ps apb_prdata[18]
   setup/shift/SS   +4,527.6 ps apb_paddr[4] to u_apb_regs.apb_prdata[8]
   hold/shift       as in the functional mode at SS, TT and FF
   port_skew core_clk, SS   18.7 ps of 45.45 ps, 0 of 546 port registers over
   clock slew, TT           24.9 ps of 50 ps, 0 of 35,840 pins over
   data slew                76.6 ps at SS (_200722_/A) of 90 ps, 0 pins over
                            at any corner in either mode
   capacitance              5.96 fF worst of 23.04 fF
   IR drop                  VDD 0.46%, VSS 0.49% of 2.5%
   power, workload, TT      182.0 mW (SRAMs 155.4 mW), 100% of 937,452 pins annotated
   routing                  0 opens of 288,604 signal nets, 0 shorts, 0 violations
   cells                    180,294 synthesized, 266,118 placed, 35,840 registers,
                            standard-cell area 35,843.8 um2
   wire                     1,591,884 um, 2,283,828 vias
   coverage                 98.96% of lines, 98.11% of branches
   mutants                  29 of 30, 19 of 20 in control
   gate simulation          12 cases on the synthesized and the final netlist,
                            each from four starts, 24 of 24
   goals                    die 91,983 um2 (at most 91,984), 375 decisions per
                            1,000 cycles, rescore loop 28 cycles

Against release 1.0 (:doc:`signoff_4`), worst setup fell from +29.2 to
+16.2 ps at SS and worst hold from +7.7 to +5.2 ps at FF; both stay met. The
worst setup path moved from an engine's projection to the ``trk_tready`` port
path, and the worst hold path is a scan input in the solver. Sign-off's
workload power fell from 184.8 to 182.0 mW, of which the SRAMs stay at
155.4 mW.

What the checks left out
------------------------

The clone stood beside the locked files, so the lock check ran in the run
itself and passed. The run printed these notes, which limit what the passes
say:

* drc: the deck ran on 191 of the die's 952 windows (the default draw), and
  185,687 markers lie in 15 rules that stock blocks break too and are not
  judged. The SRAMs are black boxes taken as their LEF pins, in drc and lvs.
* lvs: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* rtl: not a full proof. 5,737 of 110,522 compare points, the term units'
  squares, rest on 20,000 random cycles.
* equiv and rtl compare with ``scan_en`` and ``test_mode`` at 0, and the 16
  scan outputs are not compared. ``make scan-sim`` shifts every chain of the
  final netlist instead (:doc:`layout_11`).
* crossings: the shift mode only shifts the chains and was not searched; the
  check is structural, and Gray coding, pulse widths and data stability are
  left to the bench.
* electrical: neither Liberty nor the constraints limit fanout.
* slack and corners: one set of RC rules serves the slow and the fast corner,
  and paths through the SRAMs are estimates, since their views are typical
  only.
* power and ir: the SRAMs' power is only what their Liberty and the
  configuration state, and the activity comes from a run without cell
  delays, so glitch power is left out. IR drop is static, with ideal supplies
  on the 30 M9 pin shapes of each rail.
* routing: nets with a non-default rule were held to the LEF's spacing, not
  to that rule's.
* mutants: survivors 22 (``frame_timer`` carry compare) and 97
  (``config_sync`` staging load while a commit request stays up), which change
  no output (README).
* coverage: 6 points in constant functions, or in code that constants switch
  off, are not counted.

An earlier whole run of ``7efa33d`` on the same layout, started the same
way, failed the electrical group on one item only: the pending row for
``net102955``'s transitions, under which nothing failed any more. That run
was stopped once its rtl group had ended, at 2,099 s; the row was removed in ``8041012``, and this run
was started from a fresh clone of that commit. Its other groups had passed as
far as they had run (lock, size, design, placement, bench, structure,
coverage, grid, crossings, equiv, parasitics, slack, corners, power, rtl).

.. image:: ../doc/images/routed_1_1.png
   :alt: Layout 11, routed

The picture is layout 11's final DEF drawn by ``scripts/layout_picture.py``,
at half size; the rebuilt DEF is the same file.
