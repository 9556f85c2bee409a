# Placement repair

# Place and fix the spare cells ahead of repair, which then works around them
source [file join [file dirname [info script]] spare_cells.tcl]

# Repair setup before the tree
# The tree then sees the final cell sizes. Hold waits for the tree, which sets
# the clock arrivals that it depends on.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# Report the repaired slack
estimate_parasitics -placement
report_wns
report_tns
