# Routed rule cleanup

# A violation that the router's last rounds can't open lies where a pin is
# hemmed in by its neighbours' pins. The logic cells under each marker are
# moved to the nearest place with a site of room on each side, every other
# cell held, and their nets routed again. Sequential cells move only where
# no logic cell lies under the marker, since their clock wires would change.
set block [ord::get_db_block]
set violations [drt::detailed_route_num_drvs]
if {$violations == 0} {
  puts "Route cleanup: no violations"
  return
}

# Read the markers from the router's report
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set microns [$block getDbUnitsPerMicron]
set markers {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $microns)}}]
  }
}
close $file
if {[llength $markers] != $violations} {
  error "Route cleanup: $report lists [llength $markers] markers for $violations violations"
}

# Find the cells under the markers
set cells {}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0
        && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
}
set movers {}
foreach inst $cells {
  if {![[$inst getMaster] isSequential]} {
    lappend movers $inst
  }
}
if {[llength $movers] == 0} {
  set movers $cells
}
if {[llength $movers] == 0} {
  error "Route cleanup: no movable cell lies under the $violations markers"
}

# Move them with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before [dict create]
foreach inst $movers {
  dict set before [$inst getName] [$inst getLocation]
}
set_placement_padding -instances [lmap inst $movers {$inst getName}] -left 1 -right 1
global_route -start_incremental
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [lmap inst $movers {$inst getName}] -left 0 -right 0

# Route their nets again
set nets {}
foreach inst $movers {
  puts "Route cleanup: [$inst getName] ([[$inst getMaster] getName]) from [dict get $before [$inst getName]] to [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report -verbose 1
set left [drt::detailed_route_num_drvs]
puts "Route cleanup: [llength $movers] cells moved, [llength $nets] nets routed again, $violations violations before and $left after"
