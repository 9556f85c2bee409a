Layout 4: SRAM clock taps chosen by arrival
===========================================

The netlist and outline of :doc:`layout_3`, with the SRAM clock buffers of the
clock tree repair tapped by timing. The flow files are those of the commit
that adds this record.

In :doc:`layout_3` ten of the 42 SRAM clock pins were clocked 50 to 130 ps
before the registers, because their buffers tapped tree nets high above the
leaves. The repair now times the built tree, takes the median register
arrival as the target, and taps for each SRAM the tree net of its own branch
whose arrival plus the buffer's delay comes nearest it, within 80 um, in two
passes.

.. code-block:: text

   Clock repair: register arrivals 475.7 to 513.3 ps, target 489.4 ps
   Clock repair: 42 SRAM clock pins buffered, arrivals 465.2 to 509.8 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, final layout on extracted wires
     - Layout 3
     - Layout 4
   * - Clock skew, registers and SRAMs, slow
     - 136.1 ps
     - 53.9 ps
   * - Clock skew, registers and SRAMs, fast
     - 73.5 ps
     - 33.2 ps
   * - Worst clock transition, slow
     - 48.5 ps
     - 47.8 ps
   * - Clock trunk on M6 and M7
     - 95.4%
     - 98.3%, 8 wires on M5
   * - Flow setup WNS, hold
     - 0, +8.8 ps
     - 0, +8.0 ps
   * - Area
     - 64,770 um²
     - 64,893 um²
   * - SLVT share of logic cells
     - 17.8%
     - 16.7%

Skew and SLVT come from ``make check-clock-skew`` and ``check-vt-mix``, and the
layers from ``check-clock-layers``. A timing session at the slow corner alone,
for the hand-off views, read a setup slack of −8.1 ps on this layout, which the
flow's two-corner report does not show. Sign-off has not judged this layout.
