# Stage timing report

# Load the stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
if {![string match 3_* $::env(STAGE_ODB)]} {
  set_propagated_clock [all_clocks]
}

# Read the extracted wires of a routed stage at each corner, else estimate them
set spef [file rootname $::env(RESULTS_DIR)/$::env(STAGE_ODB)].spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # Choose the port budgets' reference register again on the extracted wires
  set ::clock_tree_built 1
  source $::env(PNR_SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Report setup at the slow corner and hold at the fast one
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}

# Report the worst paths from the input ports and to the output ports
report_checks -path_delay max -corner slow -from [all_inputs -no_clocks] -group_path_count 3 -format end
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 3 -format end
report_checks -path_delay max -corner slow -from [all_inputs -no_clocks] -fields {slew cap fanout}
report_checks -path_delay max -corner slow -to [all_outputs] -fields {slew cap fanout}

# Report area and electrical limits
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The same limits with test_mode free, as the shift mode sees them
unset_case_analysis [get_ports test_mode]
puts "Electrical limits with test_mode free"
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports test_mode]
