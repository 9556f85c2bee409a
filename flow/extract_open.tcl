# Extraction of a routed DEF by OpenROAD's own extractor, with via resistance

# The router's extraction leaves the vias out and places the wire capacitance
# its own way. On release 1.4's layout it read the slowest clock pin at the
# slow corner 43.6 ps, where OpenROAD's extractor read 46.0 ps with the vias
# left out and 50.4 ps with the kit's via resistance, as sign-off reads it.
# This session gives the clock trim and the clock check the same wires:
# OpenROAD reads the LEF views and the routed DEF, takes the kit's via
# resistance onto the cut layers and extracts with the kit's rules.
#
# Environment: EXTRACT_LEFS (technology LEF first), EXTRACT_DEF,
# EXTRACT_SPEF, RCX_RULES and SET_RC_TCL.
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_SPEF RCX_RULES SET_RC_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Open extraction: $name is not set"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Open extraction: wrote $::env(EXTRACT_SPEF)"
