Integration notes
=================

These notes are for you if you place ``ambiguity_solver`` in the event-filter
accelerator. Four copies are planned, one per detector quadrant, each behind
its track finders. The block is one flat hard macro with its own power grid up
to M9.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made by
   * - GDS
     - ``make final``, as ``build/pnr/final.gds``
   * - LEF abstract, Liberty (slow and fast)
     - not made yet: the views of the block for the chip level are still open
   * - Netlist
     - ``make final``, as ``6_final.v`` in the flow's results folder under
       ``build/pnr/results/``
   * - SPEF
     - ``make final``, beside the netlist
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, with the
       long-life grade in ``constraints/long_life_grade.tcl``

None of these is committed. ``make`` rebuilds them from the checkout and the
installed tools.

Clocks
------

``core_clk`` is the DDR5-4400 controller clock in 1:2 gear, 909 ps. Bring it in
at the middle of the west edge. ``apb_pclk`` is 10 ns and asynchronous to it.
In scan shift both run at 10 ns. The port budgets count from the mean clock
arrival at the block's registers, so the block's insertion delay is part of
your clock balancing and not of the port budgets.

Resets
------

Both resets are asynchronous inputs, synchronized inside. Hold ``core_rst_n``
low for at least 16 ``core_clk`` cycles and ``apb_presetn`` for at least 4
``apb_pclk`` cycles, with both clocks running. Either reset can be applied
alone. The track finders and the host DMA need no reset when the block is
reset: the block finds the next whole event on each input stream by itself,
and its stream outputs go low on a clock edge.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Clock
     - Budget
     - Neighbour
   * - ``cand_*``, ``hit_*``
     - ``core_clk``
     - 360 ps in and out
     - The adjacent track finders
   * - ``trk_*``
     - ``core_clk``
     - 500 ps in and out
     - The host DMA, across the die
   * - ``apb_*``
     - ``apb_pclk``
     - 4.5 ns in and out
     - The register bus
   * - all, scan shift
     - both at 10 ns
     - 3 ns in and out
     - The tester

Each port is registered at the boundary, and every output comes from a
flip-flop. Drive each input with ``BUFx4_ASAP7_75t_L`` or stronger, and load no
output with more than 4 fF.

Power
-----

The supplies are ``VDD`` and ``VSS`` on M9 straps. The drop analysis assumes
bump points on the M9 straps at a 40 um pitch, because the chip's bump map is
not known yet. Check the real map against that assumption. The static drop
limit of 2.5% per rail is the block's own; if the chip grid adds drop of its
own, the two shares must add up to the chip's budget.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``apb_pclk``. Hold ``test_mode`` high for any test
use, and ``scan_en`` high for shift. The ASAP7 scan flip-flop has only an
inverted output, so a chain inverts the data that it shifts an odd number of
times. The chain lengths and the inversion of each chain are listed by
``make scan-report``.
