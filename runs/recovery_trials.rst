Recovery trials: cell choice in synthesis and the router's area settings
========================================================================

A fourth attempt at the recovery aim of release 1.1 (15% less standard-cell
area and full-load power than release 1.0), made after release 1.1 had signed
off on :doc:`layout_11`. The first three were the floorplan
(:doc:`floorplan_trials`), hand-built products (:doc:`refit_products`) and
the flow's repair, synthesis and placement settings (:doc:`layout_7`,
:doc:`layout_9`). This one asks two things the earlier ones did not:

* whether synthesis, allowed the small ``xp`` cells that it and the layout
  bar today, leaves less area for the layout to repair, and
* whether the router's own settings that trade slack for area, its cures of
  nets exposed to crosstalk, or its power and area recovery on the routed
  design take area back.

None of them reaches the aim. One pays a little (``weak_cells``, 276 um²
routed) but ends with two misses, so release 1.1 stays layout 11.

What was run
------------

Every trial is release 1.1's RTL and flow with one change, run by
``make recovery-trials TRIALS=NAME`` (``tools/recovery_trials.sh``) at four
threads, on the working copy of ``6a07b1e`` with the trial scripts, and
``weak_cells`` again after the fix of ``d9aa028`` (below); ``tools/README.rst``
(Recovery trials) gives each trial's exact setting and log excerpts. The
trials of router settings start from layout 11's floorplan; the trials of
cell choice synthesize afresh and lay out from their own netlist. Each runs
to the clock tree stage, where placement repair, setup repair and hold repair
have all acted; ``noise_cures`` goes on through detailed routing and
``weak_cells`` was taken on by hand to the final report
(``make pnr-route pnr-final`` in its folder). Design area is the stage
report's, with the 42 macros (25,855.2 um²) and the taps (376.4 um²). Hold
buffers are those that the tree stage's hold repair reports inserting, over
all its passes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - Trial
     - Synthesis: cells, area (um²), estimate
     - Cells before placement repair (um²)
     - Placement repair (um²)
     - Placement (um²)
     - Tree (um²)
     - Hold buffers at the tree
   * - Layout 11 (release 1.1)
     - 180,336; 51,767.0; −9 ps
     - 28,918.1
     - 5,405.7 (+18.69%)
     - 60,349
     - 61,685
     - 8,052
   * - ``spend_slack``: slack beyond the target given to area and power
     - as layout 11
     - 28,918.1
     - 5,394.6 (+18.65%)
     - 60,279
     - 61,757
     - 8,784
   * - ``area_price``: area priced at half its default against period
     - as layout 11
     - 28,918.1
     - 5,429.1 (+18.77%)
     - 60,271
     - 61,804
     - 8,855
   * - ``noise_cures``: no cures of crosstalk-exposed nets
     - as layout 11
     - 28,918.1
     - 5,405.7 (+18.69%)
     - 60,349
     - 61,685
     - 8,052
   * - ``weak_cells``: xp5 and xp67 cells allowed
     - 183,150; 49,756.0; −5 ps
     - 26,933.1
     - 6,637.6 (+24.64%)
     - 59,925
     - 61,371
     - 9,091
   * - ``weak_cells_all``: xp33 cells too
     - 179,445; 49,356.6; +4 ps
     - 26,574.3
     - 7,706.1 (+29.00%)
     - 60,469
     - 61,745
     - 7,764
   * - ``weak_cells_area``: as ``weak_cells``, built for area
     - 181,978; 49,670.7; −7 ps
     -
     -
     -
     -
     -

The estimate is synthesis's own, before any repair. The weak-cell trials
would also change the layout's barred cells, so that repair may size among
the same cells that synthesis used.

Routed, layout 11 against the two trials that went on:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Figure
     - Layout 11
     - ``noise_cures``
     - ``weak_cells``
   * - Design area (um²)
     - 62,075
     - 62,075
     - 61,799 (−276)
   * - Routed wire (um)
     - 1,591,884
     - 1,591,884
     - 1,585,946
   * - Router's DRC after detailed routing
     - 0
     - 0
     - 0
   * - Worst hold, router's final report
     - +5.22 ps
     - (route stage +5.69 ps, as layout 11)
     - −1.89 ps at ``scan_out[13]``
   * - Clock pins over 50 ps, router's final report
     - none
     - none
     - ``clkbuf_3_4__f__038203_/A`` at 52.97 ps

``recover_routed`` times layout 11 on the router's extraction and lets the
router's power and area recovery give away the setup slack above the routed
margins (5 ps setup, 4 ps hold). It removed, resized and inserted no cell:
the design area stayed 62,075 um², the counts of RVT, LVT and SLVT cells
stayed 266,429, 136,117 and 113,525 (fillers, decaps and taps included), and
the slacks stayed as they were. Nothing was written back.

What they show
--------------

* The small cells save area in synthesis, and placement repair takes it back.
  With every xp cell allowed, synthesis came out 2,410 um² smaller and even
  met its estimate, but the cells that placement repair found over the 90 ps
  transition limit at the slow corner rose from 2,772 to 3,561, and the
  placer's repair grew from 5,406 to 7,706 um²; at the tree stage the trial
  stood 60 um² above layout 11. Without the xp33 cells, the weakest, the
  repair took 1,232 um² more than layout 11's, and the trial kept 314 um² at
  the tree and 276 um² routed, 0.8% of the standard-cell area. It also ended
  with a hold miss of 1.89 ps at two scan outputs and one tree buffer over
  the clock transition limit, both at the router's final report. Taken
  further, it would move release 1.1's area from 7.8% to about 8.5% below
  release 1.0, short of 15%; it is left for a later release, which would need
  those misses closed and a whole sign-off run.
* The router's settings change almost nothing. Giving spare slack to area,
  or pricing area higher against period, moved the placement repair by under
  0.5% and ended the tree stage 72 and 119 um² larger, with more hold
  buffers. With the crosstalk cures off, the routed layout came out byte for
  byte that of layout 11: the router made none of those cures here. Its
  recovery on the routed design found nothing to give back.
* What limits the recovery is the one named in ``signoff/pending``: the 90 ps
  transition limit at the slow corner, under which most placement repair
  buffers and sizes for slew, and the depth of the solver's products at
  909 ps, which timing repair serves.

A fault found on the way
------------------------

``weak_cells`` first stopped at the scan enable tree (``flow/scan_enable_tree.tcl``)
with "scan enable reaches g_engine[4].u_engine.u_lists.write_word[11] inverted".
The walk over the old repeaters of ``scan_en`` took every ``*INV*`` cell as a
repeater but flipped the polarity only for ``INV*``, so the ``CKINVDCx20``
that placement repair had put on the net, 18 repeaters from the port, counted
as a buffer. Commit ``d9aa028`` counts ``*INV*`` as inverting; the check
still stops on a real odd count. Layout 11 never met the case: a clean
checkout of ``d9aa028`` rebuilt layout 11 with ``make final`` into the same
final DEF and netlist, byte for byte (MD5 ``706dc387…`` and ``89fe33dd…``).
The figures of ``weak_cells`` in the tables are from its run after the fix.
