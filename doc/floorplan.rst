Floorplan
=========

The block is a 332.046 by 277.020 um die with six engine columns side by
side, engine 0 to the west, between a north band of ingress logic and a south
band of egress logic. This page gives the sizes and how they follow from the
netlist, so that you can redo them if the netlist moves far from it. The
settings live in ``flow/config.mk`` and the hooks beside it, and
``scripts/check_layout.py`` holds a placed layout to them.

Outline
-------

The outline is fixed at about 62% utilization with the long edges north and
south. It was first taken from the first full synthesis of 279,972 cells, and
taken once more when clock gating of register enables brought the netlist
down to 190,724 cells, which left that outline at 52%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - Standard cells of the netlist
     - 28,029 um²
     - 190,724 cells, 39,997 flops
   * - Scan swap, 39,985 flops at 0.0729 um² each
     - 2,915 um²
     - SDFH against DFFHQN
   * - SRAMs, 6 × (1,404.5 + 2 × 702.2 + 4 × 375.1) um²
     - 25,855 um²
     - 42 macros
   * - Core at 62%
     - 91,611 um²
     - sum / 0.62
   * - Core, width 1.2 times height, snapped to sites and rows
     - 329.886 × 274.860 um
     - 90,673 um², 62.6%
   * - Die, core inset 1.08 um on each side
     - 332.046 × 277.020 um
     - 1.1986 : 1

Utilization counts the cells after the scan swap and the macros, over the
core. Taps, the clock tree and repair come on top of it after the floorplan.

Columns and channels
--------------------

Each engine has a column of 329.886 / 6 = 54.981 um. Its hit-list store
(fakeram_256x128) and two fit stores (fakeram_256x64) stand one above another
at the column's west edge, mirrored (MY), so that their pins face east. Its four
hit banks (fakeram7_256x34) stand at the east edge in R0, pins facing west.
Macros of a stack keep 0.96 um apart, so that the wires to pins beside a joint
have room, which makes the store stack 169.92 um and the bank stack 170.88 um
tall. The banks of one column and the stores of the next meet back to back,
0.108 um apart, just over the 0.072 um that their wide M4 obstructions need,
so no rows lie between them. The outer stacks sit flush with the core's edges,
where no short rows can lose their taps.

The channel between the stacks holds the engine logic. After the 2 um halo
on each side it is 54.981 − 16.72 − 8.93 − 0.108 − 2 × 2 = 25.2 um wide, and
rows are cut round every macro by that halo. Soft placement blockages 4 um
deep cover both ends of each channel, so that band logic does not crowd the
wires that enter it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Span in y
     - Holds
   * - North band
     - 224.88 to 275.94 um
     - Input registers, skid buffers, candidate FIFOs
   * - Macro stacks and channels
     - 54.00 to 224.88 um
     - SRAMs and engine logic
   * - South band
     - 1.08 to 54.00 um
     - Engine logic of the middle columns, and the output registers in a
       5.4 um strip along the edge

The bands are not held to their units, so the placer puts the logic where its
wires pull it. The engine channels are too narrow for the engine logic, which
spills into the bands. In the layout that ships, engines 2 and 3 place about
four fifths of their cells in the south band, where engine logic takes 81% of
the cell area and repair buffers another 14%.

The room that an engine needs follows from the placed layout of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - Engine cells with the repair buffers that serve them
     - 5,140 to 5,270 um²
     - ``placement_by_unit.py --buffers-by-unit``
   * - Room at the placement density of 0.66
     - about 7,900 um²
     - 5,200 / 0.66
   * - Channel between the stacks
     - 4,306 um²
     - 25.2 × 170.88 um
   * - Room left to find in the bands
     - about 3,600 um²
     - 65 of the column's 104 um of band depth

An engine held to its own column therefore takes most of both bands in that
column, and the ingress, egress and configuration logic is left with strips
along the edges. Three designs of this kind were placed and routed globally
(Floorplan trials): regions over the columns, the stream FIFOs placed with
their engines, and an egress block under the middle columns. Each kept over
99% of every engine's cells in its own column, but the engines' own wire did
not shorten, the shared logic's wire doubled and the global route wire rose
by 13% to 18% over release 1.0, with more overflow. The bands are therefore
left open and the placer divides them.

The six egress FIFOs and the merge settle where the engine buses meet, in the north half of the middle
columns near x 170 um, y 176 um, because six 144-bit words come in there and
one 145-bit beat goes out. Placed beside the pins instead, they would draw all
six buses across the die.

Only the registers behind the ``trk_*`` output pins are held, together with
their output inverters, the cells on their D pins and their clock gates. The
hook ``flow/output_region.tcl`` puts them in a group held to a strip 5.4 um
deep along the south edge before the first placement, so the scan stitch and
the pin placer already find them there. The placer brings the skid registers
along, so the merged beat is the only bus that crosses the die, with a whole
cycle to do so, and each output leaves its register with at most 24 um of wire
to its pin. Inclusive regions for whole bands stop global placement, which
counts their area as lost to the rest of the logic.

The APB slave is not held either. It settles beside the configuration
crossing (``u_config_sync``), to which 1,119 nets join it against 82 APB pins,
and both lie in the south-west of the die (the slave's flops near x 128 um,
y 84 um, the crossing's near x 94 um, y 64 um). In an earlier layout both sat
near y 200 um. A trial that held the APB slave beside its west pins dragged the
crossing along, lengthened the placed wire by 5.8% and took 57 ps from the
crossing's paths, while the APB ports keep about 3.6 ns of slack on the 10 ns
clock either way. ``make placement-units`` gives each unit's cells and
centroid, the south band's contents, each engine's share of cells within its
own column, the placed wire by the units that a net joins and the port wires,
with a picture coloured by unit.

.. image:: images/placement_units.png
   :alt: The placed layout coloured by unit

The stacks start on a multiple of 2.16 um, where the 0.27 um rows and the
0.048 um M4 tracks meet, so the SRAM pins land on tracks.

Pins
----

Signal pins use M5 on the north and south edges and M6 on the west edge,
above the SRAMs' M4 obstructions. No pin lies on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 15 50 15 20

   * - Edge
     - Ports
     - Pins
     - Stretch
   * - North
     - ``cand_*``, ``hit_*``
     - 198
     - whole edge
   * - South
     - ``trk_*``
     - 147
     - x 151 to 197 um, above the output registers
   * - West
     - ``apb_*``, ``apb_pclk``, ``apb_presetn``, ``core_rst_n``
     - 84
     - beside the south band, 0 to 53.1 um
   * - West
     - ``scan_*``, ``test_mode``
     - 34
     - 53.1 um to the top
   * - West
     - ``core_clk``
     - 1
     - fixed at 138.5 um, the middle

Power grid
----------

The grid is a mesh from the M1 and M2 rails up to M9, with its pins on M9.
Signals keep to M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - Rails on the rows
   * - M5
     - vertical
     - 0.12 um
     - 2.7 um
     - Straps; 2.16 um over the SRAMs, joined to their M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - Straps
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - Straps
   * - M8, M9
     - horizontal, vertical
     - 1.6 um
     - 10.8 um
     - Mesh and block pins

The pitches are half the ones first tried. On the placed layout, with the
flow's own estimate of 0.14 W and the sources on the M9 straps, the worst drop
fell from 3.4% to 2.0% of the 0.63 V slow-corner supply, against the sign-off
limit of 2.5%. The straps take about 14% of the tracks on M5 and M6 and 12% on
M7.

Vias from M6 to M8 use a cut pitch of 0.078 um and from M8 to M9 one of
0.114 um, since the default arrays break the deck's cut spacing there.

Scan
----

Every flop but the reset synchronizers (``u_core_reset``, ``u_apb_reset``,
``u_apb_reset_core``) and the first stage (``meta``) of each two-flop
synchronizer is swapped for its SDFH twin right after the floorplan, with SE
on ``scan_en``. After the first global placement the flops are stitched by
location. The 15 chains on ``core_clk`` each take one horizontal band of
flops, running east along its lower half and back west along its upper half,
so that both ends lie near the west edge. Chain 15 takes the flops on
``apb_pclk``. SDFH has only a QN output, so each chain inverts at every
stage.

Once the clock tree stands, the chains are stitched again from the flops'
final places, in the same bands and loops. Within each run of 32 flops along
a loop, the flops of one leaf of the tree follow each other, and the leaves go
from the latest clock arrival to the earliest, so a link between two leaves
gains hold time from their skew. The first stitch, made after a rough
placement, had left links that the repair had to buffer and neighbours on
leaves up to 20 ps apart, which hold repair then padded. Only the SI pins and
the repeaters that serve a ``scan_out`` port alone are moved.

The scan enable reaches about 41,300 SE pins. Right after global placement it
gets a tree built by location: a BUFx4 for each group of at most 32 pins, and
BUFx12f levels above, each driving at most 12 buffers. The enable is untimed
in both modes, since the functional mode holds it at 0 and the shift mode at
1, so only its slew counts. Left to repair alone, it had become chains of
6,446 buffers up to 64 deep. Repair may still buffer the tree's upper nets,
which span a quarter of the die, for slew: kept out of repair, they read up to
397 ps at the slow corner on layout 7.

Clock tree
----------

The eight root clock gates (one for each engine, the ingress and the egress)
stand at the die centre, where the trunk ends. The SRAM clock pins are taken
off before the tree is built, so that the tree builder balances the registers
alone, and join it afterwards (``flow/cts_repair.tcl``):

* Tree buffers whose loads read over 40 ps of transition on the placement's
  estimate take the next drive strength (BUFx8 to BUFx12f, BUFx12f to
  BUFx16f), in up to two rounds. Below the clock gates that synthesis infers,
  some first-level buffers drive leaf buffers at both ends of a spread of
  100 um or more, and on layout 8 eight such inputs routed at 50 to 57 ps at
  the slow corner against the 50 ps limit.
* The target for the SRAMs is the median register arrival. Each SRAM clock
  pin gets a BUFx12f of its own, which taps the net of the SRAM's own gated
  branch, among those whose driver lies within 80 um, whose arrival plus the
  buffer's delay comes nearest the target; each net takes one SRAM buffer.
  A second pass taps again with each buffer's measured delay.
* The SRAMs hang ahead of the inferred gates, so the latest net of their
  branch can still be early by a gate's delay: on layout 8 engine 0's lists
  SRAM arrived 11 ps before the first register and set the skew at 63.1 ps.
  An SRAM still more than 8 ps early gets a BUFx4f ahead of its buffer
  (``sram_clkbuf_delay_N``), and only those chains are tapped again, in up to
  two rounds.

Margins
-------

Repair ahead of routing aims at the clock itself for setup and at 5 ps for
hold. The routed design is then timed on the router's own extraction and
repaired once more, aiming at 5 ps of setup and 4 ps of hold. The hand-off
views time on that same extraction, so they keep the 5 ps. Sign-off's own
extraction read 6 ps more setup slack and 0.9 ps less hold slack than the
router's on release 1.0 (``runs/signoff_4`` against ``runs/layout_6``), which
leaves about 3 ps of hold at sign-off. Release 1.0 had aimed at 10 ps of each
before routing and had no repair after it.

Transitions with test_mode free
-------------------------------

The layout's constraints hold ``test_mode`` at 0, so a net that only
``test_mode``'s logic moves is a constant to every repair: none sizes its
driver, and the sizing of all cells before detailed routing may shrink it.
Sign-off checks transitions in both modes whatever the case analysis, and on
layout 10 one net of the configuration registers was left to an HB1xp67 with
nine loads, at 248 ps at the slow corner against the 90 ps limit. After the
global route (``flow/grt_repair.tcl``) the case analysis on ``test_mode`` is
lifted, transitions and loads are repaired, the changed nets are routed again
and the guides rewritten. The stage reports list the limits with
``test_mode`` free beside the usual ones.
