Layout 5: clock trunk held to M6 and M7
=======================================

The netlist, outline and flow of :doc:`layout_4`, with one change ahead of
global routing: the thirteen clock trunk nets from the ``core_clk`` port to
the eight root clock gates get the router's own per-net layer range, M6 to M7
(``tools/route_hook.tcl``, commit ``eb5899e``). The layer range for clock
nets of the routing set-up does not reach them, because the trunk nets also
clock a few registers. Every stage before global routing is unchanged, and
the layout rebuilt from a clean build folder at commit ``78c7c51`` equals,
byte for byte, the one routed again from the saved clock tree of layout 4.

.. code-block:: text

   Routing set-up: 13 clock trunk nets held to M6 and M7
   FIGURE trunk_wire_um 898.1
   FIGURE trunk_share_m6_m7 0.9954
   FIGURE trunk_wires_below_m6 0
   CLOCK LAYERS PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, final layout on extracted wires
     - Layout 4
     - Layout 5
   * - Clock trunk on M6 and M7
     - 98.3%, 8 wires on M5 past the pin allowance
     - 99.5%, none past the 0.5 um pin allowance
   * - Clock skew, registers and SRAMs, slow
     - 53.9 ps
     - 52.1 ps
   * - Clock skew, registers and SRAMs, fast
     - 33.2 ps
     - 33.4 ps
   * - Insertion delay, slow (late)
     -
     - 459.5 to 511.6 ps
   * - Insertion delay, fast (late)
     -
     - 271.1 to 304.5 ps
   * - Worst clock transition, slow, fast
     - 47.8 ps, 38.2 ps
     - 47.5 ps, 38.0 ps
   * - Flow setup WNS, hold
     - 0, +8.0 ps
     - 0, +7.7 ps
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Area
     - 64,893 um²
     - 64,865 um², 72% of the core
   * - SLVT share of logic cells
     - 16.7%
     - 16.9%

Own checks on the final netlist and layout:

.. code-block:: text

   make pnr-equivalence   exit 0, equivalent from core_rst_n=0, apb_presetn=0,
                          scan_en=0, test_mode=0, 42 SRAMs compared at their pins
   make scan-sim          16 chains, 39,985 flops, 0 mismatches
   make xprop-sim         RTL and final netlist: 0 unknown control outputs after reset
   make check-power-ratio load window 1374 to 36403 ns: 46.000 mW of standard cells
                          idle window 36405 to 58221 ns: 4.790 mW
                          FIGURE idle_to_full_ratio 0.1041, POWER RATIO PASS

The power ratio simulates the routed netlist in Verilator on cell models
written from the typical libraries, traces the design's own nets into a SAIF
file for each window, and reports power in OpenROAD on the extracted wires at
the typical corner. The netlist bench took 25 minutes to build and the load
window 9 minutes to simulate. In the idle window the registers and clock
buffers outside the gated engines take most of the power (2.36 and 1.59 mW),
and the engines 0.02 mW each. Given a bench log without the windows, the
script fails (``POWER RATIO FAIL``).

Skew, insertion delay and transitions come from ``make check-clock-skew``,
the layers from ``check-clock-layers`` and the Vt mix from ``check-vt-mix``,
all on this layout. The final netlist of this layout is proved equal to the
RTL (``make pnr-equivalence``, exit 0 in about five minutes, from both resets
held low, with scan held off). The whole sign-off run on this layout is
:doc:`signoff_3`.

``make views`` wrote the hand-off views of this layout, one router session a
corner, and its checks pass. Its slow-corner session, on the flow's extracted
wires and with the constraints' driving cells taken out, reads a setup slack
of −5.8 ps, where sign-off, on its own extraction, reads +10.2 ps
(:doc:`signoff_3`); the fast session reads +7.7 ps of hold, as the flow does.
A top that times the block from the slow view sees those 5.8 ps.

The picture is drawn by ``scripts/layout_picture.py --width 700`` from the
final DEF of this layout, without its supply wiring.

.. image:: ../doc/images/routed.png
   :alt: Layout 5, routed
