# Clock tree repair

# Collect the buffered nets of a tree, without entering clock gates
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {*INV*} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Return the late arrival at the driver of a net, or at its first load
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# Time the built tree with the placement's wires
# Source the constraints again once the wires are estimated. The port budgets
# count from the register nearest the mean clock arrival, and that register is
# chosen when the constraints are read, so a choice made without wires sets
# every port budget off by the gap between its arrival and the mean.
set ::clock_tree_built 1
source $::env(PNR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PNR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the median register arrival as the SRAMs' target
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "Clock repair: register arrivals %.1f to %.1f ps, target %.1f ps" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $target]

# Hang each SRAM clock pin on a buffer of its own
# An SRAM clock pin loads a net with 25 fF, as much as 50 flops, so it gets a
# BUFx12f. The buffer taps the tree net of the SRAM's own gated branch whose
# arrival plus the buffer's delay comes nearest the target, among nets whose
# driver lies within 80 um, and sits halfway between that driver and the SRAM.
# Each net takes one SRAM buffer at most, lest its own edge slow down. A second
# pass measures each SRAM's arrival and taps again with the delay it saw.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taken {}
set count 0
set buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend buffers [list $buffer $iterm [tree_nets $root] 30.0]
  incr count
}

proc tap_buffers {buffers target} {
  set taken {}
  foreach entry $buffers {
    lassign $entry buffer iterm nets delay
    lassign [$iterm getAvgXY] found x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set parent ""
    set best_cost 1e18
    foreach net $nets {
      if {$net in $taken} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set arrival [net_arrival $net]
      if {$arrival eq "" || $distance > 80000} {
        continue
      }
      set cost [expr {abs($arrival + $delay - $target) + $distance / 10000.0}]
      if {$cost < $best_cost} {
        set parent $net
        set best_cost $cost
        set location [list [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]]
      }
    }
    if {$parent eq ""} {
      error "no tree net within 80 um of [[$iterm getInst] getName]"
    }
    lappend taken $parent
    $input connect $parent
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

tap_buffers $buffers $target
detailed_placement
estimate_parasitics -placement

# Tap again with each buffer's measured delay
set measured {}
foreach entry $buffers {
  lassign $entry buffer iterm nets delay
  set sram_pin [get_pins "[[$iterm getInst] getName]/clk"]
  set parent [[$buffer findITerm A] getNet]
  set delay [expr {[get_property $sram_pin arrival_max_rise] - [net_arrival $parent]}]
  lappend measured [list $buffer $iterm $nets $delay]
}
tap_buffers $measured $target
detailed_placement
estimate_parasitics -placement

# Report the SRAM arrivals against the target
set sram_arrivals {}
foreach entry $buffers {
  lassign $entry buffer iterm
  lappend sram_arrivals [get_property [get_pins "[[$iterm getInst] getName]/clk"] arrival_max_rise]
}
set sram_arrivals [lsort -real $sram_arrivals]
puts [format "Clock repair: %d SRAM clock pins buffered, arrivals %.1f to %.1f ps" \
  $count [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]

# Order the scan chains by clock leaf before hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# Repair timing on the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min
