Sign-off 4: whole run on layout 6, from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit ``a9e5cd7``, which rebuilt
synthesis and :doc:`layout_6` from the committed files and then ran
``signoff run signoff/ambiguity_solver.toml --record -j 4 --out
build/signoff``. The rebuilt final DEF equals the working copy's byte for
byte. Every check ran; the whole ``make signoff`` took 6,431 s, and the run ended with SIGNOFF PASS. It wrote its main figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  design       14 of 14 items passed, 50 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  structure    7 of 7 items passed, 141 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  placement    4 of 4 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  lvs          7 of 7 items passed, 1084 s
   PASS  rtl          7 of 7 items passed, 1775 s
   PASS  gatesim      24 of 24 items passed, 2286 s
   PASS  electrical   13 of 13 items passed, 2521 s
   PASS  parasitics   3 of 3 items passed, 2524 s
   PASS  slack        36 of 36 items passed, 2532 s
   PASS  corners      11 of 11 items passed, 2536 s
   PASS  crossings    7 of 7 items passed, 2686 s
   PASS  exceptions   3 of 3 items passed, 4387 s
   PASS  constrained  19 of 19 items passed, 4388 s
   PASS  clocks       16 of 16 items passed, 4389 s
   PASS  sdc          23 of 23 items passed, 4389 s
   PASS  macros       15 of 15 items passed, 4416 s
   PASS  drc          3 of 3 items passed, 4434 s
   PASS  mutants      2 of 2 items passed, 4495 s
   PASS  power        4 of 4 items passed, 4560 s
   PASS  ir           2 of 2 items passed, 5014 s
   PASS  routing      6 of 6 items passed, 5911 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ambiguity_solver: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Main figures
------------

.. code-block:: text

   setup/func/SS    +29.2 ps  g_engine[2] projection q_1[1] to low_product_2[24]
   hold/func/FF     +7.7 ps   u_egress.g_fifo[3] entries[1][18] to g_fifo[0] entries[0][18]/SI
   hold/func/SS     +19.0 ps  g_engine[4] u_hits.captured[44] to term unit y_1[10]
   setup/func/TT    +149.2 ps trk_tready to the egress clock gate
   setup/shift/SS   +5257 ps  apb_paddr[2] to u_apb_regs.apb_prdata[3]
   hold/shift/FF    +7.7 ps   the functional mode's worst hold path
   port_skew core_clk, SS   18.0 ps of 45.45 ps, 0 of 548 port registers over
   clock slew, TT           31.9 ps of 50 ps, 0 of 39,998 pins over
   data slew, SS            76.3 ps of 90 ps, 0 pins over
   IR drop                  VDD 0.46%, VSS 0.49% of 2.5%
   power, workload, TT      184.8 mW (SRAMs 155.4 mW), every pin annotated
   routing                  0 opens of 312,489 nets, 0 shorts, 0 violations
   coverage                 98.97% of lines, 98.11% of branches
   mutants                  29 of 30, 19 of 20 in control
   goals                    die 91,983 um2 (at most 91,984), 375 decisions per
                            1,000 cycles, rescore loop 28 cycles

The grade's compounded derates (1.092 and 0.91 on cells, 1.144 and 0.86 on
the SRAMs) are in both modes' constraints, and every setup and hold item at
SS, TT and FF passed with them.

What the checks left out
------------------------

The lock check compares the limits file with the locked copy kept beside the
working copy, which a clone in another folder doesn't have, so the run listed
it as not applicable. It was run on its own in the working copy at the same
commit (``signoff run ... --only lock``): PASS, 2 of 2. The run printed
these notes, which limit what the passes say:

* drc: the deck ran on 191 of the die's 952 windows (the default draw), and
  186,510 markers lie in 14 rules that stock blocks break too and are not
  judged. The SRAMs are black boxes taken as their LEF pins, in drc and lvs.
* lvs: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* rtl: not a full proof. 5,612 of 122,996 compare points, the term units'
  squares, rest on 20,000 random cycles.
* equiv and rtl compare with ``scan_en`` and ``test_mode`` at 0, and the 16
  scan outputs are not compared. ``make scan-sim`` shifts every chain of the
  final netlist instead.
* crossings: the shift mode only shifts the chains and was not searched.
* slack: one set of RC rules serves the slow and the fast corner, and paths
  through the SRAMs are estimates, since their views are typical only.
* power and ir: the SRAMs' power is only what their Liberty states, and the
  activity comes from a run without cell delays, so glitch power is left out.
  IR drop is static, with ideal supplies on the 30 M9 pin shapes of each rail.
* mutants: survivors 22 (``frame_timer`` carry compare) and 110 (``scorer``
  ``w_chi_3`` enable), which change no output (README).

Against :doc:`signoff_3`, setup rose from +10.2 to +29.2 ps and hold at FF
went from +8.6 to +7.7 ps, with the stricter derates in.
