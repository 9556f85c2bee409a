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

# Strengthen the tree buffers whose loads see slow edges
# The tree builder meets its slew target on its own estimate, but below the
# inferred clock gates some of its first buffers drive 100 um or more to leaf
# buffers at both ends of their registers' spread. Layout 8 routed eight such
# inputs 50 to 57 ps at the slow corner, where the estimate read 43 to 45 ps,
# against a limit of 50 ps. A buffer whose worst load reads over 40 ps here
# takes the next drive strength, in up to two rounds. The stronger buffer
# speeds its branch by a few picoseconds, well inside the skew limit.
set stronger [dict create BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set strengthened 0
for {set round 0} {$round < 2} {incr round} {
  set swaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![dict exists $stronger $master]} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 40.0} {
      lappend swaps $inst [dict get $stronger $master]
    }
  }
  foreach {inst master} $swaps {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  incr strengthened [expr {[llength $swaps] / 2}]
  if {[llength $swaps] == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock repair: $strengthened tree buffers strengthened"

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

proc tap_buffers {buffers target {taken {}}} {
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

# Delay the SRAMs that still arrive early
# The SRAMs hang on their engine's gated branch, ahead of the clock gates
# that synthesis inferred for register enables, so the latest net of that
# branch near an SRAM can still be too early by a gate's delay. Layout 8
# routed engine 0's lists SRAM 11 ps before the first register. An SRAM more
# than 8 ps early gets a small buffer ahead of its own, named
# sram_clkbuf_delay_N, and the chain is tapped again with its measured delay,
# in up to two rounds.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delays 0
for {set round 0} {$round < 2} {incr round} {
  set measured_before $measured
  set chains {}
  set early 0
  foreach entry $measured {
    lassign $entry head iterm nets delay
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/clk"] arrival_max_rise]
    if {$arrival < $target - 8.0} {
      set input [$head findITerm A]
      set parent [$input getNet]
      set delay_buffer [odb::dbInst_create $block $delay_master "sram_clkbuf_delay_$delays"]
      set net [odb::dbNet_create $block "sram_clkdelay_net_$delays"]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$delay_buffer findITerm Y] connect $net
      [$delay_buffer findITerm A] connect $parent
      $delay_buffer setLocation {*}[$head getLocation]
      $delay_buffer setPlacementStatus PLACED
      set head $delay_buffer
      incr delays
      incr early
    }
    lappend chains [list $head $iterm $nets $delay]
  }
  if {$early == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # Tap the delayed chains again, and keep the others on their nets
  set measured {}
  set delayed {}
  set taken {}
  foreach entry $chains old $measured_before {
    lassign $entry head iterm nets delay
    set parent [[$head findITerm A] getNet]
    if {$head eq [lindex $old 0]} {
      lappend taken $parent
      lappend measured $entry
      continue
    }
    set sram_pin [get_pins "[[$iterm getInst] getName]/clk"]
    set delay [expr {[get_property $sram_pin arrival_max_rise] - [net_arrival $parent]}]
    lappend measured [list $head $iterm $nets $delay]
    lappend delayed [list $head $iterm $nets $delay]
  }
  tap_buffers $delayed $target $taken
  detailed_placement
  estimate_parasitics -placement
  puts "Clock repair: round [expr {$round + 1}], $early SRAMs early, delayed"
}
puts "Clock repair: $delays SRAM delay buffers"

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
