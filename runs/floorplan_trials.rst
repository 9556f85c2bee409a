Floorplan trials: engines held to their columns
===============================================

In the layout of release 1.0 (:doc:`layout_6`) engines 2 and 3 place 80% and
76% of their cells in the south band, some of them over 100 um from their
SRAMs, because the 25.2 um channel between two stacks holds less than an
engine. These trials held each engine's logic to its own column inside the
frozen outline, to see whether shorter SRAM wires save repair buffers and
wire. None of them paid, so the floorplan of release 1.0 stays. This record
gives what was run, the figures against release 1.0 and why.

What was run
------------

Every trial started from the synthesized netlist of release 1.0 and the flow
of ``a992ce9``, with the outline, macro columns, pins, output strip and clock
set-up unchanged. Each ran ``make place``, and all but the first went on
through ``make cts`` and the global route alone (``pnr-grt`` in the make
include of the layout tools), at four threads. The tables come from
``scripts/placement_by_unit.py`` on each placed DEF (the tables of
``make placement-units``) and from the stage reports and logs. Repair cells
are the instances named ``rebuffer*``, ``load_slew*``, ``split*``, ``wire*``,
``hold*``, ``input*`` and ``output*``. The scripts of the trials are not kept,
since they go back out.

Each engine got an odb region and group over its column, from the west edge of
its stores to the east edge of its hit banks and over both bands, except a
strip along the north edge and one along the south edge left free for the
shared logic (ingress, egress, configuration crossing, APB slave). The group
took the engine's named cells and every unnamed cell whose loads all lie in
that engine, found by walking back from its registers and SRAM pins. The RTL's
root clock gates stayed free, because the clock set-up moves them to the die
centre.

* Trial 1 (design A). Regions over the columns from y 22.68 to 265.14 um, held
  through placement and repair, with a window of 43.2 by 10.8 um left free at
  the die centre for the root clock gates. The engines were placed at 56% of
  their regions and the shared logic at 48% of the strips.
* Trial 2 (design A again). Trial 1 showed that the buffers which the placer
  and the repair steps add join no group, so the legalizer keeps them out of
  every region. Engine 5's own net from y 229 um to y 47 um in its column
  was buffered through the north strip, the window left at the die centre and
  the south strip, which gave −618 ps. Trial 2 kept the same regions, without
  the window, for global placement only, dissolved the groups before repair
  (``POST_GLOBAL_PLACE_TCL``) and turned the placer's own buffering off
  (``GPL_KEEP_OVERFLOW = 0``), so that repair places every buffer along its
  net.
* Trial 3 (design B). In trial 2 the wire of the shared logic had doubled,
  because the six egress FIFOs spread along the 16 um south strip. Trial 3
  put each engine's candidate FIFO and track FIFO in the engine's own group,
  so that the bands hold them in its column, and thinned the strips to 5.4 um
  in the north and 16.2 um in the south.
* Trial 4 (design C). In trial 3 the egress FIFOs settled in the north of
  their columns and the merge followed them, far from the output pins. Trial
  4 returned to design A and kept the two middle columns' regions out of the
  south band up to y 38.88 um, so that the egress FIFOs, merge and skid form
  one block above the output pins, where the six engine words meet.
* Control. Release 1.0's floorplan with the placement setting of trials 2 to
  4 (``GPL_KEEP_OVERFLOW = 0`` alone), to tell the floorplan's effect from
  that setting's. It was also taken through ``make route``.

Results
-------

Worst setup is the worst register path of ``core_clk`` in the stage report,
and TNS is the report's own. Hold is left out, because placement comes before
hold repair. Placed wire is the half-perimeter wire length at the end of
global placement. For release 1.0 that includes the placer's own buffers, and
for the others it does not.

.. list-table::
   :header-rows: 1
   :widths: 16 12 13 12 13 12 12 10

   * - Run
     - Lowest engine share in its column
     - Repair cells, area at placement
     - Setup at placement, TNS
     - Placed wire (HPWL)
     - Global route wire
     - Overflow (gcell edges)
     - Setup at global route, TNS
   * - Release 1.0
     - 38.2% (engine 3)
     - 80,876, 5,922 um²
     - +19.5 ps, 0
     - 1,624,775 um
     - 2,162,843 um
     - 15
     - not reported
   * - Control
     - 42.4% (engine 3)
     - 54,729, 4,736 um²
     - +24.3 ps, 0
     - 1,402,372 um
     - 2,147,512 um
     - 51
     - +10.0 ps, 0
   * - Trial 1
     - 99.9%
     - 97,096, 7,601 um²
     - −618.2 ps, −473 ns
     - 2,074,797 um
     - not run
     - not run
     - not run
   * - Trial 2
     - 99.7% (engine 0)
     - 74,345, 5,832 um²
     - +24.0 ps, 0
     - 1,695,169 um
     - 2,458,921 um
     - 69
     - +0.6 ps, 0
   * - Trial 3
     - 99.7% (engine 0)
     - 69,185, 5,532 um²
     - −69.8 ps, −16.9 ns
     - 1,707,346 um
     - 2,442,970 um
     - 733
     - −107.6 ps, −43.0 ns
   * - Trial 4
     - 99.5% (engine 5)
     - 74,651, 6,138 um²
     - +25.2 ps, 0
     - 1,781,178 um
     - 2,558,622 um
     - 57
     - +5.2 ps, 0

The design area (standard cells and macros) at placement was 62,693 um² for
release 1.0, 62,671 um² for the control and 64,436, 63,014, 62,767 and
63,497 um² for trials 1 to 4. At the global route it was 65,368 um² for the
control and 67,026, 65,526 and 66,443 um² for trials 2 to 4, against
65,114 um² for release 1.0 routed.

Placed wire by the units that a net joins, in um, with each buffer counted in
the unit that it serves (the last table of ``scripts/placement_by_unit.py``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Nets
     - Release 1.0
     - Control
     - Trial 2
     - Trial 3
     - Trial 4
   * - Within one engine, its SRAMs included
     - 1,266,301
     - 1,176,644
     - 1,251,712
     - 1,186,544
     - 1,332,073
   * - Shared logic alone
     - 219,314
     - 250,645
     - 420,107
     - 501,844
     - 423,461
   * - An engine and shared logic
     - 62,630
     - 61,468
     - 68,185
     - 61,133
     - 87,056
   * - Several engines
     - 46,214
     - 44,222
     - 32,185
     - 30,784
     - 37,435
   * - Clock pins, before the tree
     - 44,111
     - 46,516
     - 73,325
     - 43,524
     - 65,688
   * - Total
     - 1,638,570
     - 1,579,494
     - 1,845,513
     - 1,823,829
     - 1,945,713

.. image:: ../doc/images/floorplan_trials.png
   :alt: Placement by unit of release 1.0 and trials 2, 3 and 4

The picture is drawn by ``scripts/unit_picture.py`` from the placed DEF of
release 1.0 and of trials 2, 3 and 4.

Why none paid
-------------

Holding the engines in their columns works as placement, and 99.5% or more of
each engine's cells lie in its own column, against 38% to 90% in release 1.0.
It does not shorten the engines' own wire, which stays at 1.19 to 1.33 million
um against 1.27 million. A column 55 um wide and 243 um tall, cut by its two
stacks, is no more compact than the shapes that the placer gives the engines
in release 1.0. What the columns cost is the room of the
shared logic. Each engine needs about 7,900 um² of room at the placement
density (Floorplan, section Columns and channels), and its channel holds
4,306 um², so the columns take most of both bands and leave the shared logic
only strips across the die. Its wire doubled in every trial, the global route
wire rose by 13% to 18% and the overflow grew.

The repair cells fell by 8% to 15% in trials 2 to 4, but the control shows that
this comes from the placement setting and not from the floorplan. Without the
placer's own buffering, release 1.0's floorplan places with 54,729 repair
cells (32% fewer than release 1.0) and its global route wire is 0.7% shorter.
The logic cells grow by about what the buffers lose, so the design area is the
same (62,671 against 62,693 um²). The control routed with no violations and
1,690,404 um of wire, against 1,687,540 um for release 1.0. Its routed stage
report, which times the placement's wire estimates as release 1.0's does,
gave setup +10.0 ps and hold +0.7 ps (+7.8 ps and +8.6 ps for release 1.0). Its
power and its timing on extracted wires were not measured.

The floorplan check (``scripts/check_layout.py``) passed unchanged with no
miss on the placements of trials 2 and 4 and of the control, since the macros,
pins and output strip did not move.

Not run
-------

No trial went through detailed routing, since none routed globally without
overflow and with better figures than release 1.0. Trial 1 stopped at
placement. No trial was measured for power, and none was signed off. The
design with each stack split into a north and a south half was not tried. It
leaves the channels as they are and moves the bands into the middle of the
columns, so it gives the shared logic no more room than design A.
