Sign-off 2: whole run on the routed layout
==========================================

``signoff run signoff/ambiguity_solver.toml -j 3 --record`` on the final layout
rebuilt at commit ``48ae0a7``, which equals :doc:`layout_3`. The run exported
the layout when it started, so every check read that layout. It was stopped
after about three and a half hours, before drc, ir, macros, routing, clocks,
sdc, constrained, exceptions, gate simulation, mutants and goals had
reported, so nothing was recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        14 of 14 items passed, 206 s
   PASS  structure    7 of 7 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  placement    4 of 4 items passed, 442 s
   PASS  grid         7 of 7 items passed, 658 s
   FAIL  equiv        6 of 7 items passed, 1663 s
           fail pending/*: nothing fails under the pending row ambiguity_solver:equiv: remove the row
   FAIL  crossings    7 of 8 items passed, 2048 s
   FAIL  rtl          7 of 8 items passed, 3472 s
           note: not a full proof: 5694 of 122993 compare points rest on 20000 random cycles
   FAIL  lvs          7 of 8 items passed, 4224 s
   FAIL  power        4 of 5 items passed, 5029 s
   FAIL  electrical   13 of 14 items passed, 6222 s
   FAIL  parasitics   3 of 4 items passed, 6246 s
   OPEN  slack        33 of 36 items passed, 6260 s
           fail hold/shift/SS: -0.2857 ns, u_apb_regs.snapshot_request$_DFFE_PP_/QN to u_config_sync.u_sync_core.meta[0]$_DFF_P_/D; 167 of 83976 endpoints miss
   FAIL  corners      11 of 12 items passed, 6270 s

Each FAIL above fails only on its own pending row, which is removed since.
The one real miss is hold in the shift mode, on paths from APB-side registers
into the first flip-flops of the core's synchronizers. The functional
constraints bound those crossings and drop their hold, and the shift
constraints do not. The rtl check rests 5,694 compare points, the term units'
squares, on random cycles rather than a proof.
