Layout 15: release 1.5
======================

Layout 15 is ``make final`` at ``9b1632f``, the release 1.5 layout. Its RTL,
constraints, floorplan, outline, pins, power grid, scan, spare stage, clock
tree and routing are release 1.4's (:doc:`layout_14`). What changed is the
extraction under the routed clock trim. It was built from a clean checkout
of ``9b1632f``, which :doc:`signoff_10` then signed off, and the working
copy took that build; a build of ``add647a`` in the working copy (the same
flow, one comment older) gave the same final DEF and netlist byte for byte.
Final DEF MD5 ``1da8ef59…``, final netlist ``6f30b9a0…``.

The clock edges of release 1.4
------------------------------

Sign-off's electrical group passed on layout 14, but its items
``slew/func/SS`` and ``slew/shift/SS`` read four clock pins over the SDC's
50 ps limit on clock paths (``set_max_transition -clock_path 50``), all
inputs of leaf buffers on one net, ``clknet_2_0__f__039133_``: the worst
``clkbuf_leaf_8__039133_/A`` at 50.41 ps and ``clkbuf_leaf_5__039133_/A``
at 50.37 ps. The routed clock trim and ``make check-clock-skew`` had read the
same pin at 43.6 ps, on the router's extraction.

The same timing session (``scripts/check_clock_skew.tcl``) on layout 14's
final DEF, with four extractions of it:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Extraction
     - ``clkbuf_leaf_8__039133_/A``
     - Total cap of the net
   * - The router's (``6_final.spef``)
     - 43.6 ps
     - 20.73 fF
   * - The router's, with the kit's via resistance on the cut layers
     - 43.6 ps (the SPEF is the same but for rounding)
     - 20.73 fF
   * - OpenROAD's, without via resistance
     - 46.0 ps
     -
   * - OpenROAD's, with the kit's via resistance (``flow/extract_open.tcl``)
     - 50.4 ps
     - 21.62 fF

The last is the extraction that sign-off's parasitics group writes, and its
file has the same size as sign-off's own to the byte. On that net the
OpenROAD extraction's Elmore delay to ``clkbuf_leaf_8__039133_/A`` is 8.9 ps
against the router's 7.8 ps, with path resistance within 1%: it puts more of
the capacitance at the far end. ``make check-clock-skew-of`` on layout 14
with this extraction fails at the slow corner, as it should: four clock pins
over 50 ps, worst 50.4 ps, skew 45.7 ps (40.4 ps on the router's SPEF). The
fast corner passes, worst 44.8 ps.

The mend
--------

``flow/clock_trim.tcl`` now writes the routed DEF, runs OpenROAD on
``flow/extract_open.tcl``, which puts the kit's via resistance (the
platform's RC file, in ohms per cut) on the cut layers and extracts with the
kit's rules, and reads that SPEF at both corners. Leaf balancing and the
sharpening of slow clock nets then work on sign-off's reading. The trim
swaps masters of one footprint only, so the wires stay true through it.
``make check-clock-skew`` times the final DEF on the same extraction
(``build/own-checks/final_open.spef``), and CI now runs it.

.. code-block:: text

   Clock trim: 37 leaf drivers swapped, sinks 492.9 to 537.5 ps
   Clock trim: clkbuf_leaf_8__039133_/A at 50.4 ps, clkbuf_2_0__f__039133_ now BUFx16f_ASAP7_75t_SL
   Clock trim: clkbuf_3_4_0__038216_/A at 49.7 ps, clkbuf_2_1_0__038216_ now BUFx16f_ASAP7_75t_SL
   Clock trim: clkbuf_leaf_5__039408_/A at 49.0 ps, clkbuf_2_0__f__039408_ now BUFx16f_ASAP7_75t_SL
   Clock trim: clkbuf_leaf_54__038209_/A at 48.2 ps, clkbuf_6_1__f__038209_ now BUFx16f_ASAP7_75t_SL
   Clock trim: clkbuf_3_0__f__039240_/A at 45.2 ps, clkbuf_2_0_0__039240_ now BUFx8_ASAP7_75t_SL
   Clock trim: 5 clock drivers sharpened for the 45.0 ps transition aim
   Clock trim: 6 clock pins above the 45.0 ps aim
   Route cleanup: 1 cells moved, 5 nets routed again, 2 violations before and 0 after

Clock pins above the 45 ps aim on the final layout, slow corner, on the
open extraction:

.. code-block:: text

   clkbuf_leaf_8__039133_/A  47.9 ps   net clknet_2_0__f__039133_, BUFx16f SLVT, 9 loads
   clkbuf_leaf_7__039133_/A  47.8 ps
   clkbuf_leaf_5__039133_/A  47.8 ps
   clkbuf_3_4_0__038216_/A   47.8 ps   net clknet_2_1_0__038216_, BUFx16f SLVT, 2 loads
   clkbuf_leaf_6__039133_/A  47.7 ps
   clkbuf_leaf_5__039408_/A  46.7 ps   net clknet_2_0__f__039408_, BUFx16f SLVT, 8 loads

Every clock pin is under the 50 ps limit, with 2.1 ps to spare, and six
pins on three nets stay above the specification's 45 ps aim. Each of the
three drivers is the tree's largest buffer, already at SLVT, and its loads
lie far apart: the nine leaf buffers of ``clknet_2_0__f__039133_`` stand in
two groups about 95 um apart, with the driver between them, and one of the
eight of ``clknet_2_0__f__039408_`` stands 80 um from the rest. Only a change
of the tree's shape would shorten those wires. The aim stays listed in
``signoff/pending`` (``clock_transition_aim``).

A trial that tightened the tree builder's slew aim from 35 to 30 ps, built
to the end in its own folder with the new trim, was worse: the trim found
``clkbuf_leaf_5__039408_/A`` at 53.3 ps and left it at 50.9 ps, over the
limit, and the sinks arrived about 18 ps later (508.4 to 563.8 ps before the
trim). It was not taken.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout 14
     - Layout 15
   * - Worst clock transition, slow (open extraction)
     - 50.4 ps (43.6 ps on the router's)
     - 47.9 ps
   * - Worst clock transition, fast (open extraction)
     - 44.8 ps (38.1 ps on the router's)
     - 44.2 ps
   * - Clock skew, slow and fast (open extraction)
     - 45.7 ps, 33.8 ps
     - 44.8 ps, 33.8 ps
   * - Insertion delay, slow, late
     - 492.0 to 537.7 ps
     - 492.9 to 537.7 ps
   * - Standard cells, area
     - 277,438, 37,190.2 um²
     - 277,447, 37,190.8 um²
   * - Hold repair cells
     - 19,315
     - 19,324
   * - Flow's own setup, hold, router violations
     - met, +6.01 ps, 0
     - met, +6.01 ps, 0

Power
-----

``make check-power-ratio`` on the routed netlist, at the typical corner,
sums 49.463 mW under load and 2.283 mW at idle over the instances of the
power report, 4.6% (its own figure lines print 50.0, 2.29 and 4.6%); layout
14 read 49.458 and 2.282 mW. Leakage is 0.99 mW at idle. The check ran after
sign-off's last hour had started, and its netlist build took 1,635 s.

.. code-block:: text

   power_classes: load:   total                      277447      49.463
   power_classes: idle:   total                      277447       2.283
   power_ratio: idle power is 4.6% of full load, within the 15% limit
   POWER RATIO PASS

Other checks
------------

The hand-off views (``make views``) time at the slow corner to +12.6 ps
setup, between registers, and +17.6 ps hold, and at the fast corner to
+189.3 ps and +6.0 ps; the hand-off files timed afresh agree (HANDOFF TIMING
PASS). The final netlist is proved equal to the RTL (``make
pnr-equivalence``, exit 0), and ``make scan-sim`` and ``make xprop-sim``
pass on it.

``make check-clock-skew``, ``make cells-by-stage``, ``make spare-report``,
``make check-vt-mix``, ``make check-clock-layers``, ``make pnr-check``,
``make check-flow``, ``make scan-sim``, ``make xprop-sim``, ``make views``
and ``make check-power-ratio`` on layout 15:

.. code-block:: text

   check_clock_skew: slow skew 44.8 ps and transitions within the limits (worst 47.9 ps)
   check_clock_skew: fast skew 33.8 ps and transitions within the limits (worst 44.2 ps)
   CELLS BY STAGE PASS: every cell drives a load or a port, but 3,318 exempt ones
   spare_report: 3792 spares in 237 clusters, 35,853 registers within 24.8 um
   check_vt_mix: SLVT share 24.0% of the logic cells is within the 35% limit
   check_clock_layers: trunk wire on M6 and M7 99.11% of 827.7 um
   check_layout: 0 misses (60.5% at the floorplan)
   check_flow: flow_setup = 0, flow_hold = 6.01, flow_drc = 0, met
   SCAN SHIFT PASS, XPROP PASS, VIEWS PASS, HANDOFF TIMING PASS, POWER RATIO PASS
