# Hand-off timing of one mode and corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
puts "time_handoff: $mode mode, $corner corner"

# Refuse constraints of another mode or corner
# Each corner's file counts its port delays from that corner's mean clock
# arrival, so at another corner it reads misses that aren't there.
if {![string match "*_${mode}_${corner}.sdc" $::env(HANDOFF_SDC)]} {
  puts "time_handoff: $::env(HANDOFF_SDC) is not the $mode constraints of the $corner corner"
  exit 1
}

# Read the kit's abstracts and the libraries of the corner
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}

# Read the hand-off netlist, constraints and wires
# Read the wires last. A load that is set after them is timed without them
# until they are read again.
read_verilog $::env(HANDOFF_NETLIST)
link_design ambiguity_solver
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
puts "time_handoff: read $::env(HANDOFF_NETLIST), $::env(HANDOFF_SDC) and $::env(HANDOFF_SPEF)"

# Write the worst slack of all paths and of the paths between registers
source scripts/timing_figures.tcl
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "# Timing figures in ps, $mode mode, $corner corner, by scripts/time_handoff.tcl"
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  set session [lindex $text end]
  set internal [worst_slack -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  puts $figures "session $side $session"
  puts $figures "internal $side $internal"
  puts "time_handoff: worst slack $side $session, between registers $internal"
}

# Write the worst path of every port
write_port_slacks $figures
puts "time_handoff: wrote the worst path of every port"

# Write what the constraints leave open
puts -nonewline [write_open_items $figures]
close $figures
puts "time_handoff: wrote $::env(HANDOFF_FIGURES)"
