# Unit synthesis

# Take the top module, the output folder, the constraints and the sources from
# the command line. The settings are those of tools/synth.tcl, so that a unit
# built alone compares with its share of the block.
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
puts "synth-unit: $top from [llength $rtl_files] files into $out_dir"

# Read the libraries that the make include lists
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Read the layout rules for the wire estimate
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar the cells that the block's synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep registers and clock gates as the block's synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Read the sources and the unit's constraints
read_rtl -top $top $rtl_files
set_thread_count 4
read_sdc $sdc_file
file mkdir $out_dir

# Build and report, at the block's default effort unless the make include
# asks for another
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  puts "synth-unit: effort $env(SYNTH_EFFORT)"
  synthesize -effort $env(SYNTH_EFFORT)
} else {
  synthesize
}
puts "synth-unit: built"
report_results -power > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_worst_slack -max -digits 1 > $out_dir/slack.txt
report_check_types -max_slew -violators > $out_dir/slew.txt
report_estimate > $out_dir/estimate.txt
report_choices > $out_dir/choices.txt
write_netlist $out_dir/$top.v

# Write models of the cells, so that the unit bench can run the netlist
write_cell_models $out_dir/cells.v
puts "synth-unit: wrote $out_dir/$top.v"
