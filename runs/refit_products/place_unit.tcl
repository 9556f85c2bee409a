# Placement of one unit alone

# Take the unit, its netlist, constraints and output folder from the
# environment, which the make include sets
set top $::env(UNIT_TOP)
set out_dir $::env(UNIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "place-unit: $top from $out_dir/$top.v"

# Read the cells, the netlist and the constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_verilog $out_dir/$top.v
link_design $top
read_sdc $::env(UNIT_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# Make a square core at the block's starting utilization
initialize_floorplan -utilization 62 -aspect_ratio 1 -core_space 1 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5

# Place, then repair and time on the placed wires with an ideal clock
global_placement -timing_driven -density 0.7
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
puts "place-unit: placed"

# Report cells, area, slack and power
set_power_activity -input -activity 0.1
report_design_area > $out_dir/place_area.txt
report_cell_usage > $out_dir/place_cells.txt
report_worst_slack -max -digits 1 > $out_dir/place_slack.txt
report_tns -digits 1 >> $out_dir/place_slack.txt
report_checks -path_delay max -digits 1 > $out_dir/place_paths.txt
report_power > $out_dir/place_power.txt

# Report power again on the unit bench's activity, where a dump is given,
# up to the end of the unit's vectors. Nets that repair added take their
# activity from their drivers.
if {[info exists ::env(UNIT_VCD)] && $::env(UNIT_VCD) ne ""} {
  read_vcd -nets -scope $::env(UNIT_SCOPE) -end_time $::env(UNIT_VCD_END) $::env(UNIT_VCD)
  report_power > $out_dir/place_power_bench.txt
  puts "place-unit: power on $::env(UNIT_VCD)"
}
write_def $out_dir/$top.place.def
puts "place-unit: [exec cat $out_dir/place_area.txt]"
puts "place-unit: [exec cat $out_dir/place_slack.txt]"
