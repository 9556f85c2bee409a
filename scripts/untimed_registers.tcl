# Unclocked registers and untimed endpoints of one mode

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(UNTIMED_CORNER)
set report $::env(UNTIMED_REPORT)
puts "untimed_registers: $::env(UNTIMED_SDC) at the $corner corner on $::env(UNTIMED_DEF)"

# Read the kit's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}

# Read the kit's libraries of the corner, unchanged
foreach vt {RVT LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, the wires and the mode's constraints
# Read the wires first, since the port budgets choose their reference
# register by its clock arrival as the constraints are read.
read_def $::env(UNTIMED_DEF)
if {[info exists ::env(UNTIMED_SPEF)]} {
  read_spef $::env(UNTIMED_SPEF)
  puts "untimed_registers: extracted wires from $::env(UNTIMED_SPEF)"
}
set ::clock_tree_built 1
read_sdc $::env(UNTIMED_SDC)
if {[info exists ::env(UNTIMED_TRIAL)]} {
  read_sdc $::env(UNTIMED_TRIAL)
  puts "untimed_registers: trial constraints from $::env(UNTIMED_TRIAL)"
}
set_propagated_clock [all_clocks]
puts "untimed_registers: clocks [lmap clock [all_clocks] {get_name $clock}]"

# List the unclocked register pins and the untimed endpoints
sta::redirect_file_begin $report.check
check_setup -verbose -no_clock -unconstrained_endpoints
sta::redirect_file_end
puts "untimed_registers: check_setup lists in $report.check"

# Count each list by unit
# An engine's unit is named below its engine, g_engine[N].u_engine.UNIT.
set counts [dict create]
set stated [dict create unclocked 0 unconstrained 0]
set list none
set source [open $report.check]
while {[gets $source line] >= 0} {
  if {[regexp {There (?:are|is) (\d+) register/latch pins? with no clock} $line -> number]} {
    set list unclocked
    dict set stated $list $number
    continue
  }
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> number]} {
    set list unconstrained
    dict set stated $list $number
    continue
  }
  if {[regexp {^Warning} $line]} {
    set list none
    continue
  }
  set name [string trim $line]
  if {$list eq "none" || $name eq ""} {
    continue
  }
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] == 1} {
    set unit "top level"
  } elseif {[string match g_engine* [lindex $parts 0]] && [llength $parts] > 3} {
    set unit "engine [lindex $parts 2]"
  } else {
    set unit [lindex $parts 0]
  }
  dict incr counts "$list\t$unit"
}
close $source

# Write the counts
set target [open $report.units w]
set totals [dict create unclocked 0 unconstrained 0]
foreach key [lsort [dict keys $counts]] {
  lassign [split $key \t] list unit
  set count [dict get $counts $key]
  dict incr totals $list $count
  puts $target "$list\t$unit\t$count"
}
foreach list {unclocked unconstrained} {
  puts $target "$list\ttotal\t[dict get $totals $list]"
  puts "untimed_registers: $list [dict get $totals $list]"
}
close $target

# Stop when the lists and their stated counts differ
foreach list {unclocked unconstrained} {
  if {[dict get $totals $list] != [dict get $stated $list]} {
    puts "untimed_registers: $list lists [dict get $totals $list] pins, but the check states [dict get $stated $list]"
    exit 1
  }
}

# Report the worst setup and hold paths that are timed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_begin $report.paths
report_checks -path_delay min -format end -group_path_count 5
report_checks -unconstrained -path_delay max -group_path_count 3
sta::redirect_file_end
puts "untimed_registers: counts by unit in $report.units, paths in $report.paths"
