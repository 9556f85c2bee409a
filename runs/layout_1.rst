Layout 1: the first netlist through detailed routing
====================================================

The first full netlist (274,544 cells, see :doc:`trial_synthesis_1`) went from
floorplan to detailed routing on a 365.742 x 304.830 um die, at commits up to
``a29603c``. The flow used the designed floorplan, the scan swap and stitch,
the clock tree hooks and the power grid of ``flow/``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um²)
   * - Placement
     - −348
     - −6,568
     - −21
     -
     - 74,609
   * - Clock tree
     - 0
     - 0
     - +10
     -
     - 76,673
   * - Detailed route
     - −13
     - −79
     - +10
     - 3 edges
     - 77,044

The router reported no violations. The placed figure came before any timing
repair, and its worst path was the crossing from the counter snapshot into the
APB read data, timed as a plain path between the two clocks:

.. code-block:: text

   Startpoint: u_config_sync.snapshot[432]$_DFFE_PP_ (clocked by core_clk)
   Endpoint: u_apb_regs.apb_prdata[0]$_DFFE_PP_ (clocked by apb_pclk)
                                  -371.52   slack (VIOLATED)

Diagnosis. The scan swap replaces every flop by a new instance, and the
crossing exceptions, which named the pins of the old flops, were dropped with
them. Fix: the scan swap reads the constraints again once it is done. The run
also showed that the netlist was far larger than planned, which
:doc:`trial_synthesis_1` records, so the outline was set again from the
smaller netlist in :doc:`layout_2`.
