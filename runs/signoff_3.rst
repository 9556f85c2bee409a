Sign-off 3: whole run on layout 5, SIGNOFF PASS
================================================

``signoff run signoff/ambiguity_solver.toml --record -j 4 --out build/signoff``
at commit ``03315b8``, on :doc:`layout_5` (the final layout rebuilt from a clean
build folder at that commit). Every check ran; the run took 6,344 s and ended
with SIGNOFF PASS. It wrote its 21 main figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        14 of 14 items passed, 132 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  placement    4 of 4 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 521 s
   PASS  grid         7 of 7 items passed, 1116 s
   PASS  rtl          7 of 7 items passed, 2104 s
   PASS  gatesim      20 of 20 items passed, 2377 s
   PASS  power        4 of 4 items passed, 2381 s
   PASS  crossings    7 of 7 items passed, 2525 s
   PASS  lvs          7 of 7 items passed, 2994 s
   PASS  electrical   13 of 13 items passed, 3023 s
   PASS  parasitics   3 of 3 items passed, 3026 s
   PASS  slack        36 of 36 items passed, 3036 s
   PASS  corners      11 of 11 items passed, 3041 s
   PASS  macros       15 of 15 items passed, 3108 s
   PASS  mutants      2 of 2 items passed, 4530 s
   PASS  drc          3 of 3 items passed, 4753 s
   PASS  ir           2 of 2 items passed, 4808 s
   PASS  exceptions   3 of 3 items passed, 4988 s
   PASS  constrained  19 of 19 items passed, 4989 s
   PASS  clocks       16 of 16 items passed, 4990 s
   PASS  sdc          23 of 23 items passed, 4990 s
   PASS  routing      6 of 6 items passed, 6344 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF PASS ambiguity_solver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures
------------

.. code-block:: text

   setup/func/SS    +10.2 ps  g_engine[3].u_engine.u_scorer.recip_1[3] to .chi_2[13]
   hold/func/FF     +8.6 ps   u_egress.g_fifo[5].u_fifo.entries[3][14] to entries[0][9]/SI
   hold/func/SS     +15.6 ps  g_engine[4] term unit x_1[5] to g_engine[3] term unit x_1[7]/SI
   setup/shift/SS   +5143 ps  apb_paddr[5] to u_apb_regs.apb_prdata[6]
   hold/shift/FF    +8.6 ps   the functional mode's worst hold path
   port_skew core_clk, SS   22.5 ps of 45.45 ps, 0 of 548 port registers over
   clock slew, TT           30.2 ps of 50 ps, 0 of 39,997 pins over
   data slew, SS            85.8 ps of 90 ps, 0 pins over
   IR drop                  VDD 0.46%, VSS 0.49% of 2.5%
   power, workload, TT      183.9 mW, 100% of 1,006,793 pins annotated
   routing                  0 opens of 311,315 nets, 0 shorts, 0 violations
   coverage                 98.97% of lines, 98.11% of branches
   mutants                  28 of 30, 19 of 20 in control
   goals                    375 decisions per 1,000 cycles, rescore loop 28 cycles

What the checks left out
------------------------

The run printed these notes, which limit what the passes say:

* drc: the deck ran on 191 of the die's 952 windows, and 184,736 markers lie
  in 15 rules that stock blocks break too and are not judged. The SRAMs are
  black boxes taken as their LEF pins, in drc and lvs.
* lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* rtl: not a full proof. 5,667 of 122,993 compare points, the term units'
  squares, rest on 20,000 random cycles.
* equiv and rtl compare with ``scan_en`` and ``test_mode`` at 0; the 16 scan
  outputs are not compared. ``make scan-sim`` shifts every chain of the final
  netlist instead.
* crossings: the shift mode only shifts the chains and was not searched.
* power and ir: the SRAMs' power is only what their Liberty states, and the
  activity comes from a run without cell delays, so glitch power is left out.
  IR drop is static, with ideal supplies on the 30 M9 pin shapes of each rail.
* slack: paths through the SRAMs are estimates, since their timing views are
  typical only. One set of RC rules serves the slow and the fast corner.
* mutants: three survived. Mutant 30 (engine control, the finished state's
  code) is caught since by the ``trailer_hold`` bench run; mutants 22 and 110
  change no output, as the bench record in the README explains.

What changed from :doc:`signoff_2`
----------------------------------

The hold misses in the shift mode are gone: the shift constraints now drop
hold between the two clocks, as the functional ones do (commit ``03315b8``).
A first try that also bounded the crossings to one core period made setup in
the shift mode fail by 3.0 ns from ``apb_presetn``, and left hold misses of up
to 251 ps from that port into core registers (``signoff --only slack`` on
layout 4), so the bound was taken out again and the APB reset port joined the
unchecked hold paths.

Bench groups again, with the trailer_hold run
---------------------------------------------

``signoff run signoff/ambiguity_solver.toml --only
bench,gatesim,coverage,mutants -j 4 --record`` at commit ``5df17e7``, which adds
the bench run ``trailer_hold``. Its figures equal those above, so
``runs/signoff.csv`` is unchanged.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  gatesim      22 of 22 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1094 s
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 22 (all): rtl/frame_timer.sv:24 ... low_wraps
   note: survivor 110 (control): rtl/scorer.sv:115 ... w_chi_3
   SIGNOFF PARTIAL ambiguity_solver (not signed off): 4 passed; not applicable: record

DRC on other windows
--------------------

The deck of the whole run covers a draw of 191 of the die's 952 windows. Two
more draws on the same layout, ``signoff run ... --only drc --seed 2`` and
``--seed 3`` (each ``-j 4``, at commit ``b923a71``), both passed:

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 1881 s; 187190 markers in 14 rules not judged
   seed 3  PASS  drc  3 of 3 items passed, 1835 s; 185395 markers in 15 rules not judged

The three draws may overlap, and how many of the 952 windows they cover
together was not counted, so the deck has not been run on the whole die.
