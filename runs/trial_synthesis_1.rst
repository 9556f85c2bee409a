Trial synthesis 1: the first full netlist
=========================================

Commit ``b7b48be``, ``make synth`` on the complete RTL at ``ENGINES`` = 6, the
functional constraints at 909 ps, ASAP7 SS LVT and SLVT libraries.

The block came out at 274,544 cells, 42,307 of them registers, and 63,392 um²
of cell area, about 3.3 times the requirement's estimate of 82,000 cells and
above the 246,000 that the sign-off size check allows (1.5 times the locked
ceiling of 164,000). Each engine was about 40,500 cells against 13,500 in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit, six engines together
     - Cells
     - Plan
   * - Fit solver and reciprocal
     - 90,162
     - 31,200
   * - Term units
     - 44,694
     - 21,600
   * - Fit accumulate
     - 23,508
     - 6,000
   * - Scorer, queue, control, loop tracker
     - 38,826
     - 22,200
   * - Stores and engine glue
     - 45,852
     - not in plan
   * - Ingress and egress
     - 25,174
     - 9,000
   * - APB, configuration crossing, frame timer, resets, top
     - 9,157
     - 2,500

Diagnosis. The solver built two full projection datapaths (about 5,700 cells
each) although the engine starts it at most once every four cycles, and about
a seventh of all cells were multiplexers that hold register enables.

Fix. The solver and scorer now run y and z through one datapath, z one cycle
behind y, with the same 13-cycle latency, and synthesis turns register enables
of 16 bits or more into clock gates. A trial of the gating alone at 8 bits took
the block from 279,000 to 240,000 cells. ``ENGINES`` stays 6, because the
throughput limit of 375 decisions per 1,000 cycles needs six engines at one
decision per 16-cycle frame.
