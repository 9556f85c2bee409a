Layout 2: the second netlist on its own outline
================================================

The 190,724-cell netlist of :doc:`trial_synthesis_2` on a 332.046 x 277.02 um
die (core 329.886 x 274.86 um, 62.6% at the floorplan), at commit ``93dc87f``.
Placement now repairs setup before the clock tree, the constraints are read
again after the scan swap, and only the RTL's root clock gates are moved to the
centre of what they clock.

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
     - −0.8
     - −0.8
     - −15.7
     -
     - 63,315
   * - Clock tree
     - 0
     - 0
     - +9.6
     -
     - 64,433
   * - Detailed route
     - 0
     - 0
     - +9.4
     - 4 edges
     - 64,833
   * - Final, extracted wires
     - 0
     - 0
     - +8.8
     -
     - 64,833

Setup is reported at the slow corner and hold at the fast one, with the grade's
derates and the uncertainty, by the flow's own timer. The router left no
violation. The placed hold misses are at SRAM write-data pins before the clock
tree, and hold repair after the tree cleared them. The tightest setup paths
after routing end in the solver's numerator and the scorer:

.. code-block:: text

   g_engine[1].u_engine.u_solver.u_projection.numerator[45]$_DFF_P_/D   13.22 (MET)
   g_engine[5].u_engine.u_scorer.chi_2[13]$_DFF_P_/D                    15.97 (MET)

The clock tree builder reported a latency of 443 to 480 ps and 37 ps of skew at
the registers by its own measure, but 139 ps between registers by the timer
over all edges and derates. Skew, clock layers and the sign-off figures are
not judged here; they belong to the sign-off run.
