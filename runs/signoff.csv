name,figure,value
ambiguity_solver,bench_cycles,68629
ambiguity_solver,bench_decisions_per_kcycle,375
ambiguity_solver,bench_event_decisions_per_kcycle,127.1
ambiguity_solver,bench_idle_end_ns,58221
ambiguity_solver,bench_idle_start_ns,36405
ambiguity_solver,bench_load_end_ns,36403
ambiguity_solver,bench_load_start_ns,1374
ambiguity_solver,bench_rescore_loop_cycles,28
ambiguity_solver,cell_area_um2,37190.8
ambiguity_solver,core_area_um2,90672.5
ambiguity_solver,die_area_um2,91983.4
ambiguity_solver,excepted_endpoints,619
ambiguity_solver,exceptions,15
ambiguity_solver,hold_slack_ns,0.005999
ambiguity_solver,max_delays_ns,0.909
ambiguity_solver,period_ns,0.909
ambiguity_solver,power_mw,184.647
ambiguity_solver,setup_slack_ns,0.014913
ambiguity_solver,synth_cells,178582
ambiguity_solver,timed_endpoints,151754
ambiguity_solver,wire_length_um,1.69323e+06
