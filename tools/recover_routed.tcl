# Recovery trial on the routed layout, run by tools/recovery_trials.sh
#
# Times the final layout on the router's extraction, lets laypnr's power and
# area recovery give away the setup slack above the routed margins, and times
# it again. Nothing is written back: the trial only measures what the recovery
# would take.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(PNR_SDC_FILE)
set_propagated_clock [all_clocks]

# Count the standard cells of each threshold voltage by their masters' names
proc count_vt {when} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts "recover_routed: $when cells RVT [dict get $counts R] LVT [dict get $counts L] SLVT [dict get $counts SL]"
}

puts "recover_routed: before"
count_vt before
report_design_area
report_wns
report_worst_slack -min
repair_timing -recover_power 100 -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
puts "recover_routed: after"
count_vt after
report_design_area
report_wns
report_worst_slack -min
