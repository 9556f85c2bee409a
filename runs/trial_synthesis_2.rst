Trial synthesis 2: shared solver datapath and inferred clock gates
==================================================================

Commit ``e30fb06`` with the clock-gating setting of ``f2731bf``, ``make synth``
at ``ENGINES`` = 6 and 909 ps.

The solver and scorer now run y and z through one datapath, products are
written as operators for synthesis to build, and synthesis turns register
enables of 16 bits or more into clock gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Trial 1
     - Trial 2
   * - Cells
     - 274,544
     - 190,724
   * - Registers
     - 42,307
     - 39,997
   * - Cell area, macros included (um²)
     - 63,392
     - 53,312
   * - SLVT share of cells
     - 16.8%
     - 16.8%
   * - Fit solver and reciprocal, six engines
     - 90,162
     - 49,170
   * - Scorer, six engines
     - 19,782
     - 12,924
   * - Term units, six engines
     - 44,694
     - 35,376

The block now passes the sign-off size check (at most 246,000 cells), but it
is still 2.3 times the requirement's estimate of 82,000 cells and above the
110,000 cells for which a whole sign-off run is known to fit this machine's
48 GB. The outline was set again from this netlist: cells, scan swap and
macros come to 56,227 um², and at 62% the core is 329.886 x 274.86 um
(:doc:`layout_2`).
