# Long-life grade

# Derate cells by 5% of variation and 4% of ageing
# Late, the two compound (1.05 x 1.04 = 1.092). Early, their sum (0.91) is
# stricter than their product (0.95 x 0.96 = 0.912), so each side takes the
# stricter reading.
set_timing_derate -late -cell_delay 1.092
set_timing_derate -early -cell_delay 0.91

# Derate nets by 5% of variation
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The SRAM views exist only at the typical corner, so their delays take 5% more
# on each side to cover the slow and fast corners (1.10 x 1.04 = 1.144 late,
# 0.86 early).
set_timing_derate -late -cell_delay 1.144 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.86 [get_lib_cells */fakeram*]

# Derate the SRAMs' setup checks by the same late factor. The timer derates a
# check only through -cell_check. Hold checks keep the view's 50 ps, because
# the early factor would ease them.
set_timing_derate -late -cell_check 1.144 [get_lib_cells */fakeram*]

# Limit transitions on data and clock nets
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]
