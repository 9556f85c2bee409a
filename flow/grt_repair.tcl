# Repair after global route: transitions and loads with test_mode free

# The layout's constraints hold test_mode at 0, so a net that only test_mode's
# logic moves is constant to them: repair never sizes its driver, and the
# sizing of every cell for slack and area before detailed routing may shrink
# it. The sign-off checks transitions in both modes whatever the case
# analysis, and in layout 10 a net of the configuration registers was left to
# an HB1xp67 with nine loads, 248 ps at the slow corner. Repair the limits here
# with test_mode free, after the last sizing of all cells, and route the nets
# that the repair changed before the guides are written again.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
puts "Repair after global route: limits with test_mode free"
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_mode_repair.rpt
estimate_parasitics -global_routing
puts "Repair after global route: limits with test_mode free, repaired"
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
