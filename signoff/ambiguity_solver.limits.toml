# Track ambiguity solver: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x34 = 1.5

[timing]
max_slew_ns = 0.09

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Candidate and hit ingress from the track finders
[[timing.port]]
name = ["cand_*", "hit_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Accepted tracks to the host DMA
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register interface
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Outline fixed at RTL freeze: 332.046 x 277.02 um, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 91984

# Sustained workload figures
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 375

[[goal]]
figure = "bench_rescore_loop_cycles"
max = 28
