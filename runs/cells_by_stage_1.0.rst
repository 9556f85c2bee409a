Cells by stage, release 1.0
===========================

This record counts the cells of release 1.0's routed layout, the layout of
commit ``a9e5cd7`` (:doc:`layout_6`), by the stage of the flow that added
them, and the repair and hold cells by the net that each one serves. It was
made with ``make cells-by-stage`` (``scripts/cells_by_stage.py`` at commit
``ebc2f30``), with ``PNR_DIR`` set to the ``build/pnr`` folder of commit
``a9e5cd7`` and ``SYNTH_NETLIST`` to that commit's synthesized netlist. The
target read ``final.def``, the final netlist ``6_final.v``, the synthesized
netlist and the kit's LEF files, and took 29 s. No stage of the flow was run.

How the cells are classed
-------------------------

A cell whose instance name is in the synthesized netlist counts as synthesis,
under the class of its synthesized master, so the cells that repair resized
stay there. Cells that the layout added are classed by their names. The
resizer numbers every cell that it adds from one counter, and the
timing-driven placement keeps the buffers of its own design repair under the
name ``rebuffer*`` before the placement's design repair names its buffers
``load_slew*``. A ``rebuffer*`` numbered below the first ``load_slew*``
(106348) is therefore counted as placement repair and the rest as timing
repair. The stage DEFs of the same build agree with this split. The placed
DEF holds 71,145 ``rebuffer*`` below that number and 6,218 above it, and every
``rebuffer*`` that the clock tree and routing stages added is numbered above it.

Cells by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Cells
     - Area um²
     - Cell share
     - Area share
   * - Registers (scan flip-flops)
     - 39,998
     - 14,837.7
     - 13.7%
     - 38.2%
   * - Logic from synthesis
     - 94,763
     - 12,837.3
     - 32.4%
     - 33.0%
   * - Inverters from synthesis
     - 41,704
     - 1,994.7
     - 14.2%
     - 5.1%
   * - Clock gates
     - 1,324
     - 347.5
     - 0.5%
     - 0.9%
   * - Scan swap inverters (``*_qinv``)
     - 0
     - 0.0
     - 0.0%
     - 0.0%
   * - Placement repair (``repair_design``)
     - 68,795
     - 5,045.2
     - 23.5%
     - 13.0%
   * - Timing repair (``repair_timing``)
     - 18,155
     - 1,442.3
     - 6.2%
     - 3.7%
   * - Port buffers (``input*``, ``output*``)
     - 398
     - 27.5
     - 0.1%
     - 0.1%
   * - Clock tree trunk (``clkbuf_*``)
     - 1,880
     - 359.1
     - 0.6%
     - 0.9%
   * - Clock tree leaves (``clkbuf_leaf_*``)
     - 1,815
     - 360.0
     - 0.6%
     - 0.9%
   * - SRAM clock buffers (``sram_clkbuf_*``)
     - 42
     - 11.0
     - 0.0%
     - 0.0%
   * - Hold repair (``hold*``)
     - 23,775
     - 1,614.9
     - 8.1%
     - 4.2%
   * - Tie cells (``TIEHI*``, ``TIELO*``)
     - 118
     - 5.2
     - 0.0%
     - 0.0%
   * - Other cells
     - 0
     - 0.0
     - 0.0%
     - 0.0%
   * - Total standard cells
     - 292,767
     - 38,882.5
     -
     -
   * - Taps and row ends (left out)
     - 12,907
     - 376.4
     -
     -
   * - Fillers (left out)
     - 127,928
     - 2,645.6
     -
     -
   * - Decaps (left out)
     - 111,401
     - 17,558.4
     -
     -
   * - SRAM macros ``fakeram7_256x34`` (left out)
     - 24
     - 9,001.4
     -
     -
   * - SRAM macros ``fakeram_256x128`` (left out)
     - 6
     - 8,426.9
     -
     -
   * - SRAM macros ``fakeram_256x64`` (left out)
     - 12
     - 8,426.9
     -
     -

The total, 292,767 cells and 38,882.5 um², is the count by name prefixes
from which the release 1.1 work starts. That count put the 7,015 cells of
logic that timing repair restructured (``remap*``) under synthesis, as
100,590 cells of logic and 42,892 inverters, and counted 80,333 cells of
placement, timing and port repair. Here the ``remap*`` cells are timing
repair, because they are not in the synthesized netlist, so the repair holds
87,348 cells. The inverters here and the 1,189 restructured inverters come to
42,893, one more than that count's 42,892, and the one cell was not traced. No
synthesized inverter became another gate, nor the reverse. The scan swap added
no inverter, because every flop that synthesis mapped has a QN output only.

Placement repair is the largest added class. Of its 68,795 cells, 66,112 are
the ``rebuffer*`` of the timing-driven placement that survived to the final
layout and 2,683 are ``load_slew*``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class
     - Cells
     - Unchanged
     - Vt only
     - Size or function
     - Size or function and Vt
   * - Registers (scan flip-flops)
     - 39,998
     - 1,352
     - 29,018
     - 1,116
     - 8,512
   * - Logic from synthesis
     - 94,763
     - 32,836
     - 50,881
     - 4,383
     - 6,663
   * - Inverters from synthesis
     - 41,704
     - 5,934
     - 10,045
     - 5,015
     - 20,710
   * - Clock gates
     - 1,324
     - 1,324
     - 0
     - 0
     - 0

A flop's scan twin counts as its own master, so a register counts as changed
only for drive or Vt. The layout removed 12,771 of the synthesized cells, all
of them buffers, inverters and logic that repair removed or restructured, and
the one tie cell that the tie repair copied.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Class in synthesis
     - Cells
   * - Inverters from synthesis
     - 6,422
   * - Logic from synthesis
     - 6,348
   * - Tie cells (``TIEHI*``, ``TIELO*``)
     - 1
   * - Total
     - 12,771

Nets that the repair serves
---------------------------

Each repair and hold cell is walked back through the layout's buffers to the
cell or port that drives its net, and forward to the final loads that it
serves. The kinds are taken in the order of the table, the first that fits:
reset (a reset synchronizer drives the net, or logic that they and
``test_mode`` feed alone), scan enable (the ``scan_en`` port, or an SE pin
among the loads), clock-gate enable (an ENA pin among the loads), SRAM (a
macro drives the net or is among the loads), scan input (the cell's loads are
SI pins alone), long data wire (the net's driver and final loads span more
than 100 um, half perimeter), and the rest split by whether the net has one
final load or several. A ``remap*`` cell counts as the driver of its own net.

.. list-table::
   :header-rows: 1

   * - Kind of net
     - Placement repair
     - um²
     - Timing repair
     - um²
     - Port buffers
     - um²
     - Hold repair
     - um²
     - All
     - um²
     - Share
   * - reset
     - 363
     - 33.4
     - 43
     - 3.3
     - 1
     - 0.1
     - 3
     - 0.2
     - 410
     - 37.0
     - 0.5%
   * - scan enable
     - 6,136
     - 615.5
     - 309
     - 27.0
     - 1
     - 0.1
     - 0
     - 0.0
     - 6,446
     - 642.5
     - 7.9%
   * - clock-gate enable
     - 427
     - 39.8
     - 403
     - 34.0
     - 0
     - 0.0
     - 1
     - 0.1
     - 831
     - 73.9
     - 0.9%
   * - SRAM address and data
     - 2,830
     - 232.1
     - 547
     - 44.0
     - 1
     - 0.1
     - 1,215
     - 94.9
     - 4,593
     - 371.1
     - 4.6%
   * - scan input (SI)
     - 2,204
     - 125.3
     - 217
     - 14.4
     - 16
     - 1.0
     - 15,729
     - 1,045.9
     - 18,166
     - 1,186.5
     - 14.6%
   * - long data wire
     - 9,205
     - 800.7
     - 3,617
     - 311.6
     - 0
     - 0.0
     - 46
     - 3.0
     - 12,868
     - 1,115.3
     - 13.7%
   * - other, one load
     - 17,589
     - 1,072.7
     - 4,897
     - 406.1
     - 154
     - 11.1
     - 3,512
     - 244.6
     - 26,152
     - 1,734.5
     - 21.3%
   * - other, several loads
     - 30,041
     - 2,125.6
     - 8,122
     - 602.0
     - 225
     - 15.2
     - 3,269
     - 226.3
     - 41,657
     - 2,969.1
     - 36.5%
   * - Total
     - 68,795
     - 5,045.2
     - 18,155
     - 1,442.3
     - 398
     - 27.5
     - 23,775
     - 1,614.9
     - 111,123
     - 8,130.0
     -

Three classes stand out. The ``scan_en`` port feeds 41,310 pins through 6,446
repair buffers (642.5 um²), a fanout tree that synthesis never built. Hold
repair pads the scan paths, where 15,729 of its 23,775 cells serve SI pins
alone.
And 26,152 cells (1,734.5 um²) sit on nets with one final load, 17,005 of
them ``HB1xp67``, where half the nets span no more than 1.5 um from driver to
load. Most of them are placement repair buffers. They were most likely added
by the timing-driven placement while the cells were still spread, and nothing
removed them once the cells came together, but no trial has checked this.

.. list-table::
   :header-rows: 1

   * - Unit of the driver
     - Cells
     - Area um²
     - Share
     - SRAM
     - Scan input
     - Long wire
     - Other, one load
     - Other
   * - ``g_engine[*].u_engine.u_solver``
     - 19,716
     - 1,376.1
     - 16.9%
     - 0
     - 1,023
     - 515
     - 8,316
     - 9,834
   * - ``g_engine[*].u_engine.u_lists``
     - 9,415
     - 737.6
     - 9.1%
     - 1,874
     - 1,156
     - 1,297
     - 1,317
     - 3,723
   * - ``ports``
     - 7,179
     - 703.5
     - 8.7%
     - 0
     - 58
     - 0
     - 12
     - 657
   * - ``g_engine[*].u_engine.u_accumulate``
     - 9,742
     - 636.8
     - 7.8%
     - 0
     - 1,192
     - 677
     - 3,693
     - 4,122
   * - ``g_engine[*].u_engine.u_hits``
     - 7,933
     - 591.0
     - 7.3%
     - 1,548
     - 2,197
     - 1,276
     - 1,086
     - 1,776
   * - ``g_engine[*].u_engine.u_fits``
     - 7,389
     - 554.2
     - 6.8%
     - 1,079
     - 2,287
     - 567
     - 768
     - 2,550
   * - ``u_egress``
     - 5,266
     - 427.6
     - 5.3%
     - 0
     - 1,894
     - 1,676
     - 590
     - 875
   * - ``u_ingress``
     - 4,727
     - 362.1
     - 4.5%
     - 0
     - 2,227
     - 1,814
     - 57
     - 498
   * - ``g_engine[*].u_engine.g_term[3].u_term``
     - 4,802
     - 328.9
     - 4.0%
     - 0
     - 431
     - 612
     - 1,493
     - 2,266
   * - ``g_engine[*].u_engine.u_scorer``
     - 4,895
     - 326.6
     - 4.0%
     - 0
     - 395
     - 157
     - 2,072
     - 2,246
   * - ``g_engine[*].u_engine.g_term[1].u_term``
     - 4,351
     - 293.2
     - 3.6%
     - 0
     - 378
     - 536
     - 1,419
     - 2,018
   * - ``g_engine[*].u_engine.g_term[0].u_term``
     - 4,364
     - 292.9
     - 3.6%
     - 0
     - 386
     - 694
     - 1,372
     - 1,912
   * - ``g_engine[*].u_engine.g_term[2].u_term``
     - 4,325
     - 291.8
     - 3.6%
     - 0
     - 404
     - 530
     - 1,394
     - 1,997
   * - ``g_engine[*].u_engine.u_control``
     - 3,156
     - 234.1
     - 2.9%
     - 0
     - 1,371
     - 335
     - 370
     - 1,071
   * - ``g_engine[*].u_engine``
     - 2,933
     - 212.8
     - 2.6%
     - 28
     - 335
     - 509
     - 125
     - 1,874
   * - ``u_config_sync``
     - 2,868
     - 204.8
     - 2.5%
     - 0
     - 1,194
     - 712
     - 612
     - 349
   * - ``g_engine[*].u_engine.u_solver.u_reciprocal``
     - 2,666
     - 171.3
     - 2.1%
     - 0
     - 72
     - 0
     - 1,259
     - 1,335
   * - (top)
     - 2,018
     - 156.9
     - 1.9%
     - 64
     - 380
     - 682
     - 9
     - 481
   * - ``g_engine[*].u_engine.u_queue``
     - 2,055
     - 132.4
     - 1.6%
     - 0
     - 518
     - 80
     - 61
     - 1,396
   * - ``u_apb_regs``
     - 744
     - 55.0
     - 0.7%
     - 0
     - 80
     - 97
     - 85
     - 482
   * - ``g_engine[*].u_engine.u_loop``
     - 455
     - 31.2
     - 0.4%
     - 0
     - 168
     - 81
     - 26
     - 169
   * - ``u_frame_timer``
     - 68
     - 4.6
     - 0.1%
     - 0
     - 20
     - 21
     - 4
     - 23
   * - ``g_engine[*].u_engine.u_arithmetic_gate``
     - 22
     - 1.9
     - 0.0%
     - 0
     - 0
     - 0
     - 10
     - 0
   * - ``g_engine[*].u_engine.u_term_gate``
     - 24
     - 1.9
     - 0.0%
     - 0
     - 0
     - 0
     - 2
     - 3
   * - ``g_engine[*].u_engine.u_root_gate``
     - 9
     - 0.7
     - 0.0%
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_apb_reset_core``
     - 1
     - 0.1
     - 0.0%
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 111,123
     - 8,130.0
     -
     -
     -
     -
     -
     -

Drivers without a path name take the unit of the named cells that they feed.
The six engines' copies of a unit are summed in one row. The kind columns
count cells. The reset cells (402 at the top level) and the scan enable cells
(6,446 from the ports) are in the table of kinds above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Engine
     - Cells
     - Area um²
     - Share
   * - ``g_engine[0]``
     - 14,651
     - 1,030.0
     - 12.7%
   * - ``g_engine[1]``
     - 15,154
     - 1,077.5
     - 13.3%
   * - ``g_engine[2]``
     - 13,854
     - 962.5
     - 11.8%
   * - ``g_engine[3]``
     - 13,937
     - 968.4
     - 11.9%
   * - ``g_engine[4]``
     - 15,117
     - 1,063.4
     - 13.1%
   * - ``g_engine[5]``
     - 15,539
     - 1,113.5
     - 13.7%
   * - outside the engines
     - 22,871
     - 1,914.7
     - 23.6%

The drivers with the most repair and hold area are below. The final loads
count the pins that the driver reaches through the layout's buffers.

.. list-table::
   :header-rows: 1
   :widths: 44 20 12 8 8 8

   * - Driver
     - Unit
     - Kind of most cells
     - Cells
     - Area um²
     - Final loads
   * - Port ``scan_en``
     - ports
     - scan enable
     - 6,446
     - 642.5
     - 41,310
   * - ``_282660_`` (AO21x1)
     - (top)
     - reset
     - 339
     - 31.0
     - 2,341
   * - ``remap139515`` (AO21x1)
     - u_config_sync
     - long data wire
     - 185
     - 18.5
     - 1,858
   * - ``remap145631`` (OR2x6)
     - (top)
     - long data wire
     - 48
     - 5.2
     - 307
   * - ``remap145634`` (OR2x2)
     - (top)
     - long data wire
     - 59
     - 5.1
     - 287
   * - ``g_engine[1].u_engine.u_solver.start_1$_DFF_P_`` (SDFHx4)
     - g_engine[1].u_engine.u_solver
     - long data wire
     - 53
     - 5.1
     - 259
   * - ``_256983_`` (OR2x2)
     - u_egress
     - long data wire
     - 55
     - 4.2
     - 135
   * - ``remap128693`` (AND2x4)
     - u_egress
     - long data wire
     - 29
     - 4.0
     - 154
   * - ``remap119146`` (OR2x6)
     - u_egress
     - long data wire
     - 52
     - 3.9
     - 167
   * - ``g_engine[0].u_engine.u_solver.start_1$_DFF_P_`` (SDFHx4)
     - g_engine[0].u_engine.u_solver
     - long data wire
     - 41
     - 3.8
     - 263

Hold repair
-----------

The pins that each hold cell drives itself:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Pins that hold cells drive
     - Pins
   * - scan input (SI) of a register
     - 11,073
   * - data input (D) of a register
     - 3,043
   * - another hold buffer
     - 6,931
   * - another buffer of the layout
     - 1,393
   * - SRAM macro pin
     - 69
   * - output port
     - 0
   * - other logic pin
     - 1,696
   * - Total
     - 24,205

A count of the pins named D on the hold cells' nets gives 3,046. The other
three are inputs of an ``AND4x1`` and two ``OR4x1`` gates, not of registers.
Through any buffers after it, each hold cell serves these final loads:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Final loads of the hold cell
     - Cells
     - Area um²
   * - SI only
     - 15,731
     - 1,046.0
   * - D only
     - 4,107
     - 278.1
   * - other
     - 2,695
     - 194.3
   * - SRAM pins
     - 1,215
     - 94.9
   * - SI and D
     - 27
     - 1.6
   * - Total
     - 23,775
     - 1,614.9

Cells that drive nothing
------------------------

The target fails when any cell other than a tap, filler or decap has outputs
that drive no load and no port, and lists them. On release 1.0 it failed
with ``CELLS BY STAGE FAIL: 16 cells drive nothing``, all of them
``TIELOx1_ASAP7_75t_L`` (``_359291__1`` to ``_359306__16``), placed together
at x 178 to 186 um, y 270 to 276 um. The 12,907 taps, 127,928 fillers and
111,401 decaps have no outputs and are not checked.

To show that it passes on a clean layout, the same target was run on a copy
of this layout with those 16 cells and their 16 nets removed by hand in the
build folder. It read 292,751 cells and ended with ``CELLS BY STAGE PASS:
every cell drives a load or a port``. That copy is not a layout of the flow.
Removing the cells in a scripted stage of the flow was not done here.

The script also fails on any DEF or netlist line that it cannot parse, on a
file cut short, and on a cell of the DEF that the netlist lacks. A DEF cut
after 400,000 lines was refused as cut short, and one with a placement that
lacked its orientation was refused with its line number.
