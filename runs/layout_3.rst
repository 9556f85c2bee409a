Layout 3: clock gates opened for scan
=====================================

The netlist and outline of :doc:`layout_2`, at commit ``d2bc511``.

The scan shift simulation on the final netlist of :doc:`layout_2` found chains
0 to 14 stopped: 20,270 of their flops sit behind the 1,304 clock gates that
synthesis infers for register enables, whose test pin synthesis ties to 0.

.. code-block:: text

   chains 0 to 14: unknown at scan_out after their length; chain 15 shifts

The scan swap now connects the test pin of every clock gate to ``scan_en``.
The layout's constraints then dropped setup from ``scan_en``, which the shift
mode times at 10 ns, instead of holding the gates' test pins to 909 ps.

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
     - 0
     - 0
     - −18.6
     -
     - 63,236
   * - Clock tree
     - 0
     - 0
     - +9.9
     -
     - 64,306
   * - Final, extracted wires
     - 0
     - 0
     - +8.8
     - 6 edges
     - 64,770

The router left no violation, and all 16 chains now shift:

.. code-block:: text

   scan shift: chain 14, length 2642, inverted 0: 0 mismatches, 0 known outputs before the pattern arrived
   scan shift: chain 15, length 362, inverted 0: 0 mismatches, 0 known outputs before the pattern arrived
   SCAN SHIFT PASS

The report that the flow writes right after detailed routing showed −24.6 ps,
because it estimates wires from the placement. The final report reads the
extracted wires, and CI now holds that one to the open items.
