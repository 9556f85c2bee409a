Idle power of release 1.0 by class
==================================

This record breaks the standard-cell power of release 1.0 (the layout of
``a9e5cd7``, :doc:`layout_6`) down by class, in both windows of ``make
check-power-ratio``. The power is the check's own per-instance report at the
typical corner, as that check wrote it on the routed netlist of layout 6
(``load_instances.txt``, ``idle_instances.txt`` and the two power logs).
Nothing was simulated or reported again and no layout was rebuilt. The
classes come from ``scripts/power_classes.py``, which the power check now
calls after its two power reports, and which was run alone on a copy of those
reports:

.. code-block:: text

   python3 scripts/power_classes.py --netlist build/pnr/results/asap7/ambiguity_solver/base/6_final.v --work build/power

How cells are put in classes
----------------------------

The script walks the final netlist's clock nets from the ``core_clk`` and
``apb_pclk`` ports through buffers and clock gates down to the registers and
SRAM clock pins. The root gates are the eight clock-gate wrappers fed from the
trunk, the engines' ``u_root_gate`` and ``u_gate`` of the ingress and the
egress. The trunk is every buffer on a path from ``core_clk`` to a root gate's
clock pin. Synthesis also put 44 clock gates of its own straight on the trunk,
for the ingress and egress skid and output registers, so these registers are
listed apart from the ungated ones. A register reached through no gate at all
is listed by its unit, and "others" are the reset synchronizers' six and one
register at the top level. Every other cell is logic. The dynamic power of a class
is its cells' internal and switching power, and the leakage of all classes is
one row of its own.

Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 14 16

   * - Class
     - Cells
     - Full load (mW)
     - Idle (mW)
     - Share of idle
   * - Clock trunk to the root gates
     - 38
     - 0.421
     - 0.421
     - 8.0%
   * - ``core_clk`` tree of the ungated registers
     - 104
     - 1.106
     - 1.106
     - 21.1%
   * - ``apb_pclk`` tree
     - 31
     - 0.031
     - 0.031
     - 0.6%
   * - Clock tree below the root gates
     - 3,474
     - 14.603
     - 0.000
     - 0.0%
   * - Clock tree below synthesis's gates on the trunk
     - 48
     - 0.241
     - 0.218
     - 4.2%
   * - SRAM clock buffers
     - 42
     - 0.887
     - 0.000
     - 0.0%
   * - Root clock gates
     - 8
     - 0.015
     - 0.003
     - 0.1%
   * - Synthesis's gates on the trunk
     - 44
     - 0.052
     - 0.045
     - 0.9%
   * - Gates behind the root gates
     - 1,272
     - 0.601
     - 0.000
     - 0.0%
   * - Ungated registers, configuration crossing, core side
     - 1,258
     - 1.714
     - 1.734
     - 33.1%
   * - Ungated registers, configuration crossing, APB side
     - 11
     - 0.001
     - 0.001
     - 0.0%
   * - Ungated registers, frame timer
     - 37
     - 0.066
     - 0.066
     - 1.3%
   * - Ungated registers, egress
     - 4
     - 0.006
     - 0.006
     - 0.1%
   * - Ungated registers, ingress
     - 16
     - 0.025
     - 0.023
     - 0.4%
   * - Ungated registers, APB slave
     - 355
     - 0.044
     - 0.044
     - 0.8%
   * - Ungated registers, others
     - 7
     - 0.007
     - 0.007
     - 0.1%
   * - Registers behind synthesis's trunk gates, egress
     - 290
     - 0.403
     - 0.389
     - 7.4%
   * - Registers behind synthesis's trunk gates, ingress
     - 356
     - 0.078
     - 0.000
     - 0.0%
   * - Registers behind the root gates
     - 37,664
     - 16.882
     - 0.008
     - 0.2%
   * - Logic
     - 247,708
     - 9.500
     - 0.195
     - 3.7%
   * - Leakage of every class
     -
     - 0.755
     - 0.947
     - 18.1%
   * - Total
     - 292,767
     - 47.438
     - 5.244
     -

The totals are the sums over the instances. The check's figures, 48.0 and
5.29 mW, are the whole block's power less the SRAMs' from the report's groups,
which print three significant digits, so each carries up to 0.5 mW (full load)
and 0.05 mW (idle) of rounding. The script fails when its sum lies outside
that rounding of the groups, and it did not here. The idle ratio on the
instance sums is 11.05%, against 11.02% from the rounded figures. Leakage is
larger in the idle window because the cells' leakage depends on their input
states, which idle leaves in other values.

Where the idle power goes
-------------------------

Three causes draw 3.9 of the 5.24 mW.

* The configuration crossing holds 1,258 registers on the core clock that no
  gate covers: 928 of ``snapshot``, 159 of ``config_set`` and 159 of
  ``staging``. They load only on a commit or a snapshot, but their clock pins
  toggle every cycle, 1.73 mW. The ``core_clk`` buffers that feed nothing but
  these registers draw another 0.69 mW, and buffers that they share with the
  frame timer and the other ungated registers 0.35 mW. A clock gate for each
  group, enabled by the commit or snapshot request, would remove most of these
  2.8 mW in both windows.
* The clock trunk draws 0.42 mW, which no gate inside the block can remove.
* The egress output and skid registers (290) sit behind 20 of synthesis's
  gates, which stay open through most of the idle window. Those gates, their
  trees and their registers draw 0.65 mW in idle, nearly as much as at full
  load. Their enables were not traced back to the RTL in this record.

Leakage (0.95 mW) follows the cell count, so the area recovery lowers it. The
engines, behind their root gates, draw 0.09 mW in idle, so trimming their
logic lowers full-load power and leaves idle power where it is.

The whole check was also run once with the new script, on release 1.0's
routed netlist, its bench and its saved activity of both windows, so that only
the two power reports and the classes were made again. The reports came out
the same, line for line, the FIGURE lines read 48.000 mW, 5.290 mW and
0.1102 as before, the class tables above were printed for both windows, and
the check passed.

What was not done
-----------------

The classes rest on the saved per-instance reports of release 1.0. No routed
trial of release 1.1 has been measured with them yet, and none of the causes
above has been changed.
