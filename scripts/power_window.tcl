# Standard-cell power of one activity window at the typical corner

set platform $::env(FLOW_HOME)/platforms/asap7
puts "power_window: layout $::env(POWER_DEF), activity $::env(POWER_SAIF)"

# Read the kit's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}

# Read the typical libraries
foreach vt {LVT SLVT RVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, the constraints and the wires
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(POWER_SPEF)]} {
  puts "power_window: extracted wires from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "power_window: no extracted wires, estimating them from the placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Annotate the window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "power_window: annotation"
report_activity_annotation

# Report the power by group
report_power

# Write the power of every instance for the sums by unit
sta::redirect_file_begin $::env(POWER_INSTANCES)
report_power -instances [get_cells *] -digits 6
sta::redirect_file_end
puts "power_window: instances in $::env(POWER_INSTANCES)"
