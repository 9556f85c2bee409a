# Clock tree repair

# Collect the nets of a tree that reach register clock pins
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {*INV*} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM clock pin a buffer of its own on the tree
# An SRAM clock pin loads a net with 25 fF, as much as 50 flops. Its buffer
# hangs on the net above the nearest leaf and sits halfway between that leaf's
# buffer and the SRAM, so that it stands level with the leaf buffers and the
# SRAM is clocked with the flops beside it. Each such net takes one SRAM
# buffer at most, lest its own edge slow down.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taken {}
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set parent ""
  set best_distance 1e18
  foreach leaf [leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set input [[$driver getInst] findITerm A]
      set above [expr {$input eq "NULL" ? $leaf : [$input getNet]}]
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$above ni $taken && $distance < $best_distance} {
        set parent $above
        set best_distance $distance
        set location [list [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]]
      }
    }
  }
  lappend taken $parent
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr count
}
detailed_placement
puts "Clock repair: $count SRAM clock pins buffered beside the register leaves"

# Time with the built tree and repair
set ::clock_tree_built 1
source $::env(PNR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min
