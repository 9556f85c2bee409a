# Repair on the routed design

# Time the routed design on the router's own extraction and mend what the
# estimates of the earlier stages left, mostly hold on short paths whose
# wires came out lighter than estimated. The port budgets' reference
# register is chosen again on the extracted wires, as in the stage reports.
set ::clock_tree_built 1
source $::env(PNR_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_trim.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
source $::env(FLOW_DIR)/route_cleanup.tcl
