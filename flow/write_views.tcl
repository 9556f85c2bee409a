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

# Report the corner's slack as a cross-check of the view
report_worst_slack -max
report_worst_slack -min

# Write the timing view
write_timing_model -library_name ambiguity_solver_$corner $::env(VIEWS_LIBERTY)
puts "write_views: wrote $::env(VIEWS_LIBERTY)"

# Write the abstract, in the slow session only
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  puts "write_views: wrote $::env(VIEWS_LEF)"
}
