Refit products: operators against folded squarers and radix-4 Booth
===================================================================

The RTL of ``a992ce9``, unchanged, against hand-written forms of the same
products, with the trial sources and scripts of ``6d62be7``. You repeat the
whole comparison with ``runs/refit_products/run_forms.sh``, which takes about
eight minutes on four threads, and with ``runs/refit_products/run_forms.sh
high`` for the second table below.

The comparison covers one term unit (three 16-bit squares and two 9×16
products a hit) and the fit solver (the products of D, m = n·D, Q, P, D·Q and
P², about 2,400 partial-product bits a pass). The reciprocal inside the solver
keeps its two operators in every solver form.

The forms
---------

Each trial form has the ports, registers and latency of the unit that ships,
and only the products change. The shared modules are in
``runs/refit_products/common/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Form
     - Products
   * - Operators
     - The RTL as it ships. Each product is written as ``*``, and synthesis
       builds the partial products and their reduction.
   * - Folded squares
     - Every square by ``folded_square``, which forms each cross product
       a_i·a_j once at twice its weight and the diagonal a_i at its own. A
       signed operand adds one row for the sign. The rows are summed with
       ``+``, so synthesis builds their tree. Other products stay operators.
   * - Folded squares, carry-save
     - The same rows, reduced by the hand-written tree of 3:2 counters in
       ``carry_save_tree`` to a sum and a carry word, then one ``+``.
   * - Split squares (term unit)
     - Each 16-bit square from its halves, h²·2^16 + h·l·2^9 + l², as three
       8-bit operators.
   * - Booth
     - Every product, squares included, by ``booth_product``: radix-4 digits
       in −2 to 2, each selecting 0, a or 2a, complemented when negative, with
       the sign extensions folded into one constant row. The rows are summed
       with ``+``.
   * - Booth, carry-save
     - The same rows through ``carry_save_tree``, then one ``+``.
   * - Folded squares and Booth products, carry-save (term unit)
     - Squares folded and the two 9×16 products in radix-4 digits, both
       through ``carry_save_tree``.
   * - Signed P squared (solver)
     - Operators, with P passed on signed and squared as a signed 31-bit
       operator, in place of its absolute value in stage 2 and an unsigned
       30-bit square in stage 3. Radix-4 digits need 16 digits for either.

How each form was measured
--------------------------

Synthesis built each unit alone (``make synth-unit``) with the block's
libraries, barred cells, register policy and clock gating, at 909 ps with the
long-life grade's derates and the uncertainty (``runs/refit_products/unit.sdc``).
Both units have registers at every port, so the ports are timed from the
clock edge. Two slack figures are given for synthesis: the margin by its
estimate of the layout, and its worst slack before repair, on an ideal clock
with wires by fan-out.

Placement (``make place-unit``, with ``runs/refit_products/place_unit.tcl``)
placed each netlist alone in a square core at the block's 62% starting
utilization, with timing-driven global placement, repair of slew, load and
fanout, detailed placement and setup repair. The clock stays ideal and
parasitics come from the placement. No clock tree was built and nothing was
routed, so the placed cells include the repair buffers but no tree buffers.

Every form, as RTL and as its synthesized netlist, passed the unit bench
(``make arith``, 3,000 term and 3,000 solver vectors, each bit compared). The
netlist run also gave the activity for power. Power is the placed unit's, on
that activity read at every net up to the unit's last output (cycle 3,001 for
the term unit, 8,750 for the solver) and scaled to the 909 ps clock, on the
slow-corner libraries that synthesis reads. The term unit then takes a new
full-range hit every cycle and the solver a start every two to six cycles, so
these figures rank the forms and do not compare with the block's power
windows.

Results
-------

Term unit, at the block's synthesis effort:

.. list-table::
   :header-rows: 1
   :widths: 25 9 9 9 9 9 9 9 12

   * - Form
     - Synthesis cells
     - Area (um²)
     - Margin (ps)
     - Slack before repair (ps)
     - Placed cells
     - Area (um²)
     - Slack (ps)
     - Power (mW)
   * - Operators (ships)
     - 1,580
     - 207.4
     - +4
     - −36.8
     - 2,179
     - 243.3
     - +41.8
     - 0.943
   * - Folded squares
     - 1,693
     - 222.0
     - +7
     - −13.9
     - 2,549
     - 272.5
     - +37.0
     - 0.987
   * - Folded squares, carry-save
     - 1,996
     - 251.3
     - +5
     - −30.5
     - 2,855
     - 298.2
     - +41.7
     - 1.071
   * - Split squares
     - 1,647
     - 217.2
     - 0
     - −31.5
     - 2,351
     - 257.1
     - +39.9
     - 1.034
   * - Booth
     - 2,295
     - 306.7
     - 0
     - −27.8
     - 3,352
     - 364.4
     - +43.2
     - 1.305
   * - Booth, carry-save
     - 2,746
     - 343.7
     - +7
     - −35.2
     - 3,658
     - 395.7
     - +43.4
     - 1.398
   * - Folded squares and Booth products, carry-save
     - 2,225
     - 279.0
     - +6
     - −21.6
     - 3,146
     - 328.2
     - +42.8
     - 1.153

Fit solver with its reciprocal, at the block's synthesis effort:

.. list-table::
   :header-rows: 1
   :widths: 25 9 9 9 9 9 9 9 12

   * - Form
     - Synthesis cells
     - Area (um²)
     - Margin (ps)
     - Slack before repair (ps)
     - Placed cells
     - Area (um²)
     - Slack (ps)
     - Power (mW)
   * - Operators (ships)
     - 7,682
     - 1,014.5
     - +7
     - −32.5
     - 11,537
     - 1,212.8
     - +46.4
     - 3.172
   * - Folded squares
     - 8,697
     - 1,091.0
     - +7
     - −33.8
     - 12,516
     - 1,302.9
     - +40.5
     - 3.219
   * - Folded squares, carry-save
     - 9,308
     - 1,185.1
     - +11
     - −65.0
     - 13,055
     - 1,405.0
     - +39.0
     - 3.944
   * - Booth
     - 9,817
     - 1,308.1
     - +7
     - −38.2
     - 14,651
     - 1,570.6
     - +41.4
     - 4.070
   * - Booth, carry-save
     - 11,433
     - 1,475.0
     - +9
     - −50.7
     - 15,548
     - 1,727.4
     - +43.3
     - 4.973
   * - Signed P squared
     - 7,726
     - 1,011.4
     - +8
     - −29.2
     - 11,336
     - 1,205.4
     - +39.5
     - 3.149

Every form met the clock by synthesis's estimate and after placement, since
synthesis trades spare time for area and placement repairs what is left.
Placement grew every form by 15% to 23% in area and 33% to 51% in cells over
synthesis, nearly all of it at its first timing-driven repair of slew, load
and fanout, although a unit alone has no long wires (see below).

Against every hand-written form, the operators gave the fewest cells, the
least area and the least power in both units, at synthesis and at placement. The closest hand form, the folded squarer with synthesis's own
tree, took 7.1% more area at synthesis and 12.0% more placed in the term
unit, and 7.5% and 7.4% more in the solver, with 4.7% and 1.5% more power.
Radix-4 Booth took 29% to 66% more area.

Squaring the signed P came out 0.3% smaller at synthesis, 0.6% smaller placed
and 0.7% lower in power, with one more register and 7 ps less placed slack.
Built again with ``make synth-unit`` on copies of ``unit.sdc`` at five periods
from 860 to 960 ps, 909 ps included, and at both efforts, it was smaller than
the operators in six of ten builds and larger in four, by 0.9% at most. That
is within what a small change of the clock moves a netlist, so the absolute
value stays.

The same comparison at high synthesis effort, which the block does not use,
keeps the order. Placed area and power against the operators:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Form
     - Term area
     - Term power
     - Solver area
     - Solver power
   * - Operators (ships)
     - 244.8 um²
     - 0.903 mW
     - 1,191.6 um²
     - 3.232 mW
   * - Folded squares
     - +10.8%
     - +9.4%
     - +7.2%
     - −0.7%
   * - Folded squares, carry-save
     - +13.6%
     - +21.3%
     - +16.5%
     - +18.3%
   * - Split squares
     - +3.9%
     - +10.0%
     -
     -
   * - Booth
     - +42.8%
     - +40.4%
     - +29.9%
     - +29.6%
   * - Booth, carry-save
     - +52.2%
     - +46.2%
     - +41.4%
     - +45.5%

The folded solver's power was 0.7% below the operators' at high effort and
1.5% above at the block's effort, with 7% more area at both, so it was not
kept.

Why the operators are smaller
-----------------------------

Synthesis already builds the operator products in radix-4 digits, the 16-bit
squares as 16×16 products among them, and adds all the rows of one
expression, products and sums together, in one tree with one carry-propagate
adder. A folded 16-bit square has 120 partial-product bits and a sign row,
against about 144 for the radix-4 square, but each of its bits costs an AND
gate ahead of the tree, so the two come out within a few percent, and the
hand form loses the rest on the gates. A written-out tree of 3:2 counters is
optimized as plain logic rather than rebuilt as an adder tree, and it came out
larger than synthesis's own tree on the same rows in every case (251.3 against
222.0 um² for the folded term unit, 343.7 against 306.7 for Booth, 1,185.1
against 1,091.0 and 1,475.0 against 1,308.1 for the solver). Placement then
adds repair buffers in proportion, so the differences stay or grow there.

Placement growth
----------------

The growth at placement comes from the transition limits. The operator
netlists placed again with ``make place-unit`` on a copy of
``unit.sdc`` without its two ``set_max_transition`` lines grew by 1.2% (term
unit, 1,586 cells, 209.2 um², +41.6 ps) and 0.7% (solver, 7,758 cells,
1,021.5 um², +43.6 ps), against 17.3% and 19.5% with the limit. Synthesis had
left 21 nets of the term unit over the limit by its own estimate, by 7 ps at
most (``slew.txt`` of ``make synth-unit``), while placement added 612 buffers
and inverters. The limit is the specification's and stays, and this record
does not follow the repair into the block's layout.

Conclusion
----------

The products stay operators, and the RTL of the term unit and the solver does
not change. The specification's "Building the products" now gives these
figures. The locked bench was not rerun, since no RTL file changed.

Not tried
---------

* A single hand-written tree over the rows of several products. In the solver
  forms each hand product ends in its own adder before the sums of Q, P, D and
  N, where synthesis fuses them. That saves at most the four or five adders
  of those sums, well short of the 29% that Booth lost.
* Dadda's reduction order, 4:2 compressors and radix-8 digits. The tree
  here reduces three rows at a time as early as possible, as Wallace's does.
* The further folding of the squarer's diagonal, which moves bits between
  columns without removing any.
* The reciprocal's products in any hand form.
* Routing, a clock tree, a second placement draw, and power on the block's
  workload. The block's synthesis and layout were not run with any form,
  since none was kept.
