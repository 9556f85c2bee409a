# Scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Apply the long-life grade
source [file join [file dirname [info script]] long_life_grade.tcl]

# Hold the test inputs in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# core_clk

# Streams, core reset and scan chains 0 to 14 at the tester
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {cand_* hit_* trk_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {cand_* hit_* trk_*}]
set_input_delay {*}$outside -min 0 $core_inputs
set_input_delay {*}$outside -max 3000 $core_inputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max 3000 $core_outputs
for {set chain 0} {$chain < 15} {incr chain} {
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[$chain\]"]
}

# apb_pclk

# Register interface, APB reset and scan chain 15 at the tester
set outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$outside -min 0 $apb_inputs
set_input_delay {*}$outside -max 3000 $apb_inputs
set_output_delay {*}$outside -min 0 $apb_outputs
set_output_delay {*}$outside -max 3000 $apb_outputs

# Crossings between the clocks

# In shift every scan flop takes its scan input, so the functional inputs of
# the crossing flops capture nothing that the chains carry. The synchronizers'
# flops, which no chain holds, sample crossings between two clocks that have
# no fixed phase at the tester, as in the functional mode, and the reset
# synchronizers are bypassed under test_mode. Hold is therefore not checked
# from one clock to the other: not into the core's synchronizers and held
# words, not into the APB side's, and not from the APB reset port into core
# registers. Setup stays timed at the shift period.
set into_core [get_pins {u_config_sync.u_sync_core.meta*/D u_config_sync.staging*/D}]
set_false_path -hold -from [get_clocks apb_pclk] -to $into_core
set into_apb [get_pins {u_config_sync.u_sync_apb.meta*/D u_apb_regs.apb_prdata*/D}]
set_false_path -hold -from [get_clocks core_clk] -to $into_apb
set_false_path -hold -from [get_ports apb_presetn] -to [get_clocks core_clk]
