# Block synthesis

# Take the kind of run, the output folder, the constraints and the sources
# from the command line. A netlist run builds the flat netlist for layout, and
# a sizes run keeps each module apart to count its cells.
set run [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set top ambiguity_solver
puts "synth: $run run of $top from [llength $rtl_files] files into $out_dir"

# Read the libraries that the make include lists, SRAM views last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Read the layout rules for the wire estimate
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar the weak cells, the scan and gate cells that layout places, the
# flip-flop without a scan twin, and the RVT cells but the wrapper's clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep every register of the source, in its own polarity, so that sign-off
# can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn register enables of 16 bits or more into clock gates of the wrapper's
# cell. The multiplexers that they replace were a seventh of the cells, and
# the gates stop the idle pipelines' clocks.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Keep the modules apart for the size report
if {$run eq "sizes"} {
  set_keep_hierarchy -all -across
}

# Read the sources and the functional constraints
read_rtl -top $top $rtl_files
set_thread_count 4
read_sdc -read_dir /opt/signoff $sdc_file
file mkdir $out_dir

# Count the cells of each module. The constraints bound the crossings at pins
# named by their flat paths, which this run lacks, so cut the crossings here
# to keep them from setting the aim of the whole clock.
if {$run eq "sizes"} {
  set_false_path -from [get_clocks apb_pclk] -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -to [get_clocks apb_pclk]
  synthesize
  report_cell_usage > $out_dir/cells_by_module.txt
  write_netlist -flat -paths $out_dir/sizes.v
  puts "synth: wrote $out_dir/cells_by_module.txt"
} else {
  synthesize -stages $out_dir/stages
  puts "synth: built"
  report_results > $out_dir/results.txt
  report_checks -path_count 50 -format end > $out_dir/endpoints.txt
  report_checks -path_count 10 > $out_dir/paths.txt
  report_design_area > $out_dir/area.txt
  write_netlist $out_dir/$top.v
  puts "synth: wrote $out_dir/$top.v"
}
