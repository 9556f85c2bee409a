# Long-life grade

# Derate cells by 5% of variation and 4% of ageing
set_timing_derate -late -cell_delay 1.09
set_timing_derate -early -cell_delay 0.91

# Derate nets by 5% of variation
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The SRAM views exist only at the typical corner, so their delays take 5% more
# on each side to cover the slow and fast corners.
set_timing_derate -late -cell_delay 1.14 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.86 [get_lib_cells */fakeram*]

# Limit transitions on data and clock nets
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]
