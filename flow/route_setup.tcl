# Routing set-up

# Keep signals on M2 to M7 and the clock trunks on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# Reserve less of the upper layers, which carry few pins
# Wires between channels cross the SRAM stacks on M5 to M7 alone, since the
# SRAMs block M1 to M4.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Remove cells that drive nothing
# Tie repair at the floorplan gives some tie cells loads that the scan swap and
# the stitch later take away. Every output of such a cell is open or on a net
# without loads, so it serves no function.
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$inst isDoNotTouch] || [$master isSequential]} {
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr loaded
    }
  }
  if {$outputs > 0 && $loaded == 0} {
    lappend removed $inst
  }
}
foreach inst $removed {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  puts "Routing set-up: removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "Routing set-up: [llength $removed] cells that drive nothing removed"
