Layout 13: release 1.3
======================

Layout 13 is ``make final`` at ``3b35a99``, the release 1.3 layout. Its RTL
drops the candidates of every event that core resets cut and keeps the APB
side's answers true while it learns of a core reset (:doc:`core_reset_1_3`).
The long-life grade now derates the SRAMs' setup checks, and the routed
clock trim also sharpens any clock net above the 45 ps transition aim. The
floorplan, outline, pins, power grid, scan, spare stage and clock tree set-up
are release 1.2's (:doc:`layout_12`). It was built in the working copy, and
again from a clean checkout by :doc:`signoff_8`, which gave the same final DEF
and netlist (MD5 ``51a0e7bd…`` and ``d5a78941…``).

A first build at ``fb72ab2``, without the transition step, met every check
but one aim: a trunk branch of an engine's gated tree (``clkbuf_2_0_0`` behind
the BUFx16f ``clkbuf_0__039497_``) reached 46.3 ps of clock transition at the
slow corner, against the 45 ps aim and the 50 ps limit. Swapping that driver
to SLVT in a timing session on the same layout took the pin to 43.8 ps and
its sibling from 38.7 to 35.8 ps, so the routed stage now does that for any
clock net above the aim. In layout 13 it swapped that one driver.

.. code-block:: text

   Clock trim: 58 leaf drivers swapped, sinks 499.3 to 542.9 ps
   Clock trim: clkbuf_0__039497_ drives a clock pin at 46.3 ps, now BUFx16f_ASAP7_75t_SL
   Clock trim: 1 clock drivers sharpened for the 45.0 ps transition aim

RTL and synthesis
-----------------

Synthesis gives 180,767 cells (release 1.2: 180,294) and 35,849 registers,
nine more than release 1.2: the 8-bit count of cut events and its in-flight
flag. The snapshot words lost their reset and keep their flops. The
synthesized netlist and the final netlist are proved equal to the RTL (``make
equivalence``, ``make pnr-equivalence``, exit 0).

SRAM setup derate
-----------------

The timer derates a timing check only through ``-cell_check``, so release 1.2
timed each SRAM input against the view's 50 ps of setup. With ``-late
-cell_check 1.144`` on the SRAM cells the check reads 57.2 ps, and hold stays
at 50 ps (checked in a timing session on the synthesized netlist, with and
without the line). On layout 13, sign-off's slowest setup into an SRAM pin is
+29.5 ps, at ``wd_in[9]`` of an engine 4 hit bank from the ingress's hit bank
register, and the worst over all endpoints +17.8 ps at an ingress skid
register.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Layout 12 cells
     - Layout 12 um²
     - Layout 13 cells
     - Layout 13 um²
   * - Registers
     - 35,840
     - 13,422.5
     - 35,849
     - 13,392.7
   * - Logic and inverters from synthesis
     - 131,505
     - 14,597.8
     - 129,406
     - 14,356.2
   * - Clock gates
     - 1,326
     - 348.9
     - 1,326
     - 349.0
   * - Placement repair
     - 54,813
     - 3,925.4
     - 52,205
     - 3,694.6
   * - Timing repair
     - 23,665
     - 1,872.9
     - 29,192
     - 2,389.5
   * - Clock tree and SRAM clock buffers
     - 5,169
     - 1,034.0
     - 5,249
     - 1,049.4
   * - Hold repair
     - 16,697
     - 1,149.5
     - 20,662
     - 1,403.9
   * - Scan enable tree and other cells
     - 1,074
     - 112.4
     - 1,112
     - 116.0
   * - Port buffers and ties
     - 501
     - 32.7
     - 457
     - 29.7
   * - Spare cells
     - 3,632
     - 509.7
     - 3,728
     - 523.2
   * - Total standard cells
     - 274,222
     - 37,005.8
     - 279,186
     - 37,304.1

The classes are ``make cells-by-stage`` on each final layout. The area grew
298.3 um² (0.8%).
The spare stage's budget follows the area it finds, so it placed 233
clusters, 96 cells more. A trial layout at ``fb72ab2`` with the SRAM
check derate taken out of the grade (which synthesis reads too) came to
276,692 cells and 37,227.2 um², with 221 um² less hold repair and a little
more of the other repair. So about 77 um² goes with the derate, and the
other 221 um² with the new RTL's synthesis and placement, where timing
repair restructured more of the solver's logic. The two trial layouts start
from different netlists, so the split is approximate.
No repair setting was changed to win it back.

Power
-----

``make check-power-ratio`` on the routed netlist, at the typical corner, sums
49.13 mW under load and 2.52 mW at idle over the instances of the power
report, 5.1% (its own figure lines print 49.0, 2.53 and 5.2%). Release 1.2's
layout 12 read 48.31 and 2.50 mW. The check ran after sign-off: a first
start beside the sign-off run was stopped at 3 GB of free memory.

.. code-block:: text

   power_classes: load:   total                      279186      49.131
   power_classes: idle:   total                      279186       2.523
   power_ratio: idle power is 5.2% of full load, within the 15% limit
   POWER RATIO PASS

Other checks
------------

.. code-block:: text

   check_clock_skew: slow skew 44.4 ps and transitions within the limits (worst 44.2 ps)
   check_clock_skew: fast skew 40.9 ps and transitions within the limits (worst 37.2 ps)
   spare_report: 3728 spares in 233 clusters, 35,849 registers within 24.2 um
   check_vt_mix: SLVT share 25.4% of the logic cells is within the 35% limit
   check_clock_layers: trunk wire on M6 and M7 99.32% of 844.0 um
   check_layout: 0 misses (outline frozen, 60.6% at the floorplan, 16 chains, 35,837 flops stitched, 466 spare flops off them)
   check_flow: flow_setup = 0, flow_hold = 6.14, flow_drc = 0, met
   CELLS BY STAGE PASS, SCAN SHIFT PASS, XPROP PASS, HANDOFF TIMING PASS

Global routing ended with no gcell edge short of tracks, and detailed
routing with no violation. The hand-off views (``make views``) time at the
slow corner to +16.8 ps setup and +19.9 ps hold, and at the fast corner to
+227.3 ps and +6.9 ps.
