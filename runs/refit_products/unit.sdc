# Refit unit alone

# Clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Apply the long-life grade
set_timing_derate -late -cell_delay 1.092
set_timing_derate -early -cell_delay 0.91
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# Drive and load every port
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]

# Time the ports from the clock edge, as registers on both sides would
set_input_delay -clock core_clk 0 $data_inputs
set_output_delay -clock core_clk 0 [all_outputs]
