# Hand-off views of one corner

set corner $::env(VIEWS_CORNER)
puts "write_views: $corner corner from $::env(VIEWS_ODB)"

# Read the libraries of this corner alone
# With both corners in one session, the fast view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}

# Read the routed layout
read_db $::env(VIEWS_ODB)

# Read the extracted wires
# Read them ahead of the constraints, which choose the port budgets' reference
# register by its clock arrival as they are read. Without the wires that choice
# fell on a register 110 ps early, and an output missed setup by 5.8 ps.
read_spef $::env(VIEWS_SPEF)

# Read the functional constraints, timed on the built tree
# The constraints carry no driving cell, which the timing view would count
# into every arc of the inputs.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Note the reference register of each clock's port budgets
# Ask again at once, in the state that the constraints were read in, so that
# the answer is the register that their port delays name.
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set references $name [lindex [at_mean_arrival $name] end]
}

# Report the corner's slack as a cross-check of the view
with_output_to_variable worst_max {report_worst_slack -max -digits 3}
with_output_to_variable worst_min {report_worst_slack -min -digits 3}
puts -nonewline $worst_max$worst_min

# Write the timing view
write_timing_model -library_name ambiguity_solver_$corner $::env(VIEWS_LIBERTY)
puts "write_views: wrote $::env(VIEWS_LIBERTY)"

# Write the abstract, in the slow session only
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  puts "write_views: wrote $::env(VIEWS_LEF)"
}

# Set the driving cells that the timing view leaves out
# Set them before the means are taken. The drivers of the clock ports slow the
# whole tree, and without them the mean arrival on core_clk came out 12.3 ps
# early at the slow corner.
read_sdc $::env(VIEWS_DRIVERS)

# Write the mean clock arrivals for the hand-off constraints
set arrivals [open $::env(VIEWS_ARRIVALS) w]
puts $arrivals "# Mean clock arrival at the registers in ps, $corner corner, by flow/write_views.tcl"
foreach name [dict keys $references] {
  set mean [mean_clock_arrival $name]
  puts $arrivals [format "%s %.3f" $name $mean]
  puts [format "write_views: mean clock arrival of %s %.3f" $name $mean]
}
close $arrivals
puts "write_views: wrote $::env(VIEWS_ARRIVALS)"

# Gather the figures that the hand-off timing check compares with
source scripts/timing_figures.tcl
set figures [open $::env(VIEWS_FIGURES) w]
puts $figures "# Timing figures in ps, $corner corner, by flow/write_views.tcl"
puts $figures "session max [lindex $worst_max end]"
puts $figures "session min [lindex $worst_min end]"

# Add the worst paths between registers
foreach side {max min} {
  set slack [worst_slack -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  puts $figures "internal $side $slack"
  puts "write_views: worst slack $side between registers $slack"
}

# Add the reference registers' arrivals
dict for {name pin} $references {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $figures "reference $name [get_full_name $pin] $late $early"
  puts "write_views: reference of $name [get_full_name $pin], late $late, early $early"
}

# Add the worst path of every port
# Turn off the reconvergence credit first. Against its reference register the
# router credits an output path with the tree that its launch register shares
# with that register, which differs from path to path, while the plain numbers
# of the hand-off share no tree with anything.
set sta_crpr_enabled 0
write_port_slacks $figures

# Add what the constraints leave open
write_open_items $figures
close $figures
puts "write_views: wrote $::env(VIEWS_FIGURES)"
