Reset overlap bench on releases 1.3 and 1.4
===========================================

``make directed`` (``scripts/run_directed.sh``) was run on release 1.3's RTL
(commit ``c764707``) and on release 1.4's (``aad3bac``). The bench
``tb/reset_overlap_tb.sv`` and its two cases are described in the
verification plan (Core reset benches). The other 14 runs of the script pass
on both.

Release 1.3 cleared its count of cut events where the core logic's reset,
three flip-flops from ``core_rst_n``, met the core side's copy of the APB
reset, two flip-flops from ``apb_presetn``. The copy ended a cycle before the
core logic's reset began when ``core_rst_n`` fell up to about 1.7 ns before
``apb_presetn`` rose, so the count was kept although the stream sources
restarted. And the copy began a cycle early enough to meet the end of a core
reset when ``apb_presetn`` fell up to about 0.8 ns after ``core_rst_n`` rose,
so the count was cleared although the sources went on. Release 1.4 takes the
copy through four more flip-flops for the clear.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sweep, points
     - Release 1.3
     - Release 1.4
     - Release 1.3, by phase 50 to 800 ps
   * - ``overlap_apb_end`` overlap, 120
     - 81 fail
     - pass
     - 17, 16, 14, 13, 11, 10
   * - ``overlap_apb_end`` overlap slip, 120
     - 119 fail
     - pass
     - 20, 20, 20, 20, 20, 19
   * - ``overlap_apb_end`` far, 30
     - pass
     - pass
     -
   * - ``apb_after_core`` apart, 150
     - 27 fail
     - pass
     - 8, 7, 5, 4, 2, 1
   * - ``apb_after_core`` apart slip, 150
     - 81 fail
     - pass
     - 17, 16, 14, 13, 11, 10
   * - ``apb_after_core`` together, 30
     - pass
     - pass
     -
   * - ``overlap_apb_end`` on three engines, 270
     - 200 fail
     - pass
     - as on six engines

Release 1.3 fails the overlap sweep from 0.1 ns up to 1.0 to 1.7 ns, by
phase, and the apart sweep from 0.1 ns up to 0.1 to 0.8 ns, which matches a
count of synchronizer edges. Every failing point is a track mismatch in the
first whole event, with no time-out. B is resolved on D's candidates in the
first case, and C on A's in the second::

   FAIL  reset_overlap_tb overlap_apb_end  (2 s): BENCH FAIL 200 of 270 points, first: overlap phase 50 ps offset 0.1 ns: event 1 engine 0: expected tlast 0 tuser 991f tdata 8001000204082020c183060c18200000, got tlast 0 tuser a000 tdata 800400020c183060c081020408000000
   FAIL  reset_overlap_tb apb_after_core  (5 s): BENCH FAIL 108 of 330 points, first: apart phase 50 ps offset 0.1 ns: event 2 engine 0: expected tlast 0 tuser aa4d tdata 000101060c2850a142850a0c00000000, got tlast 0 tuser b000 tdata 00040000040810204081020408102000

On release 1.4 the script ends with 17 passed and 0 failed, and the three
overlap runs take 4, 7 and 3 s. Scratch copies of the RTL with one, two and
three flip-flops in front of the clear fail 27/81/0/27, 0/27/0/0 and 0/0/0/0
points of the overlap, overlap slip, apart and apart slip sweeps, and a
rebuild of the bench with a two-edge slip fails the three-flip-flop copy in
27 overlap slip points and passes release 1.4. A scratch probe of the timings
that the interface rules out, on release 1.4, failed the together sweep at
1 to 3 core cycles and passed it from 4 cycles on. The far sweep passed at
every gap, because A's candidates carry the other parity from B's. The
probes' copies were not kept.
