# Functional mode

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Apply the long-life grade
source [file join [file dirname [info script]] long_life_grade.tcl]

# Hold the test inputs in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# core_clk

# Candidate and hit ingress
set outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports -filter "direction == input" {cand_* hit_*}]
set ingress_outputs [get_ports -filter "direction == output" {cand_* hit_*}]
set_input_delay {*}$outside -min 0 $ingress_inputs
set_input_delay {*}$outside -max 360 $ingress_inputs
set_output_delay {*}$outside -min 0 $ingress_outputs
set_output_delay {*}$outside -max 360 $ingress_outputs

# Track egress
set track_inputs [get_ports -filter "direction == input" trk_*]
set track_outputs [get_ports -filter "direction == output" trk_*]
set_input_delay {*}$outside -min 0 $track_inputs
set_input_delay {*}$outside -max 500 $track_inputs
set_output_delay {*}$outside -min 0 $track_outputs
set_output_delay {*}$outside -max 500 $track_outputs

# Scan chains 0 to 14, idle while scan_en is low
for {set chain 0} {$chain < 15} {incr chain} {
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max 360 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max 360 [get_ports "scan_out\[$chain\]"]
}

# Core reset
# Bound the asynchronous reset to one core period at its synchronizer. Hold is
# not checked, because the synchronizer samples it at an unknown phase.
set_max_delay -ignore_clock_latency 909 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# apb_pclk

# Register interface
set outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -min 0 $apb_inputs
set_input_delay {*}$outside -max 4500 $apb_inputs
set_output_delay {*}$outside -min 0 $apb_outputs
set_output_delay {*}$outside -max 4500 $apb_outputs

# Scan chain 15, idle while scan_en is low
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -max 4500 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[15]}]

# APB reset
# Bound the asynchronous reset to one core period at its two synchronizers, one
# on each clock. Hold into the APB side's synchronizer is checked from the
# clock edge, as in the shift mode, where the tester drives it so and that
# synchronizer still samples it; the layout's repair then pads this path, which
# release 1.1's first layout missed by 66.8 ps at the slow corner with hold
# left unchecked here. Hold into the core side's synchronizer is not checked,
# because it samples the port at no fixed phase to apb_pclk, in both modes.
set_max_delay -ignore_clock_latency 909 -from [get_ports apb_presetn]
set_input_delay -max 0 -add_delay [get_ports apb_presetn]
set_input_delay {*}$outside -min 0 -add_delay [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn] -to [get_clocks core_clk]

# Crossings between the clocks

# Bound the commit and snapshot requests and the held configuration words into
# the core to one core period. The words stay still until the request has
# passed the two-flop synchronizer, so hold is not checked.
set into_core [get_pins {u_config_sync.u_sync_core.meta*/D u_config_sync.staging*/D}]
set_max_delay -ignore_clock_latency 909 -from [get_clocks apb_pclk] -to $into_core
set_false_path -hold -from [get_clocks apb_pclk] -to $into_core

# Bound the answers and the held snapshot words into the APB side to one core
# period. The snapshot loads only at a frame boundary while its request is up
# and keeps its value through a core reset, so it stays still from before its
# answer until the next request, and hold is not checked.
set into_apb [get_pins {u_config_sync.u_sync_apb.meta*/D u_apb_regs.apb_prdata*/D}]
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to $into_apb
set_false_path -hold -from [get_clocks core_clk] -to $into_apb
