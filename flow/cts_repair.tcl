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

# Strengthen the tree buffers and clock gates whose loads see slow edges
# The tree builder meets its slew target on its own estimate, but below the
# inferred clock gates some of its first buffers drive 100 um or more to leaf
# buffers at both ends of their registers' spread. Layout 8 routed eight such
# inputs 50 to 57 ps at the slow corner, where the estimate read 43 to 45 ps,
# and layout 11's worst clock pin (48.7 ps routed) hung on an inferred ICGx1.
# A buffer or clock gate whose worst load reads over 36 ps here takes the next
# drive strength, in up to five rounds, since a stronger buffer loads its own
# driver more. With the routed trim's threshold step (flow/clock_trim.tcl)
# the routed edges stay under the 50 ps limit, though a few long branches
# end above the 45 ps aim. The pass runs again once the leaves are balanced.
# The spare clock gates stay as they are.
set stronger [dict create BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R \
  ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R]
proc clock_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  return $output
}

proc strengthen_slow_drivers {stronger} {
  set strengthened 0
  for {set round 0} {$round < 5} {incr round} {
    set swaps {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {![dict exists $stronger $master] || [string match spare_* $name]} {
        continue
      }
      if {![string match clkbuf_* $name] && ![regexp {^sram_clkbuf_\d+$} $name] && ![string match ICG* $master]} {
        continue
      }
      set net [[clock_output $inst] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      if {$worst > 36.0} {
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
  return $strengthened
}

puts "Clock repair: [strengthen_slow_drivers $stronger] tree buffers and clock gates strengthened"

# Collect the register arrivals on core_clk by leaf driver
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set arrival [get_property $pin arrival_max_rise]
    if {$net eq "NULL" || $arrival eq "" || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [$iterm getInst] $arrival
      }
    }
  }
  return $leaves
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Balance the leaves below the latest register
# The tree builder balances gated branches coarsely, and routing widens their
# spread by a few picoseconds (2.6 ps from layout 10 to layout 11 on the same
# tree), so layout 11 kept 0.6 ps of the 60 ps skew limit. A first round
# speeds the leaves whose latest register comes more than 18 ps after the
# median, by strengthening the nearest driver above each that can grow.
# Strengthening a buffer loads its own driver more and slows its siblings,
# so later rounds only delay: a leaf that drives registers alone, and whose
# earliest register comes more than 34 ps before the latest register of the
# clock, gets a copy of its driver between the driver and its loads, if its
# own latest register stays within the clock's latest with 15 ps added. The
# copy keeps the leaf's edge as it was.
set delay_window 34.0
set delay_step 15.0
set leaf_delays 0
set leaf_speedups 0
for {set round 0} {$round < 4} {incr round} {
  set leaves [leaf_arrivals]
  set arrivals_all [concat {*}[dict values $leaves]]
  set centre [median $arrivals_all]
  set latest [tcl::mathfunc::max {*}$arrivals_all]
  set changes 0
  set grown {}
  dict for {driver arrivals} $leaves {
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    set net [[clock_output $driver] getNet]
    if {$round > 0 && $early < $latest - $delay_window && $late + $delay_step <= $latest
        && [string match BUF* [[$driver getMaster] getName]]} {
      set loads {}
      set registers_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![string match DFF* [[[$iterm getInst] getMaster] getName]]} {
          set registers_only 0
        }
        lappend loads $iterm
      }
      if {!$registers_only} {
        continue
      }
      set buffer [odb::dbInst_create [ord::get_db_block] [$driver getMaster] "clkbuf_leaf_delay_$leaf_delays"]
      set delayed [odb::dbNet_create [ord::get_db_block] "clknet_leaf_delay_$leaf_delays"]
      $delayed setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      incr leaf_delays
      incr changes
    } elseif {$round == 0 && $late > $centre + 18.0} {
      set inst $driver
      while {![dict exists $stronger [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
          set input [$inst findITerm CLK]
        }
        set parent ""
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              set parent [$iterm getInst]
            }
          }
        }
        if {$parent eq "" || [string match spare_* [$parent getName]]} {
          set inst ""
          break
        }
        set inst $parent
      }
      if {$inst ne "" && $inst ni $grown} {
        lappend grown $inst
        $inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$inst getMaster] getName]]]
        incr leaf_speedups
        incr changes
      }
    }
  }
  puts [format "Clock repair: leaf round %d, median %.1f ps, registers %.1f to %.1f ps, %d changes" \
    [expr {$round + 1}] $centre [tcl::mathfunc::min {*}$arrivals_all] $latest $changes]
  if {$changes == 0 && $round > 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock repair: $leaf_delays leaf delay buffers, $leaf_speedups drivers strengthened for late leaves"
puts "Clock repair: [strengthen_slow_drivers $stronger] more tree buffers and clock gates strengthened"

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
# driver lies within 80 um, and sits a quarter of the way from the SRAM to
# that driver, so that its own short wire keeps the SRAM's edge sharp.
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
        set location [list [expr {($dx + 3 * $x) / 4}] [expr {($dy + 3 * $y) / 4}]]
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

# Hang each spare clock gate on a gated branch near it
# A spare gate's inputs have waited unconnected. Its clock pin now joins a net
# below one of the design's clock gates, so that its flops stand still
# whenever that branch is gated off. The net is one of the tree's own buffers
# of BUFx8 and up, not a clock gate's output, with its driver within 40 um,
# chosen for an arrival at the spare flops nearest the target. The choice
# counts 35 ps for the gate itself, which is what an ICGx1 with two flops
# reads here at the slow corner. Each net takes one spare gate at most, and
# none that feeds an SRAM's buffer, lest its edge slow down. The flops are
# timed with the gate's enable still open, as a change that uses them would
# see them, and a second pass corrects each gate's delay by the one it
# showed. The enable and test enable then go to the cluster's low tie.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach net [tree_nets $output] {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      set sram_load 0
      foreach load [$net getITerms] {
        if {[string match sram_clkbuf* [[$load getInst] getName]]} {
          set sram_load 1
        }
      }
      if {[$iterm isOutputSignal] && [string match clkbuf_* [$driver getName]] && !$sram_load
          && [[$driver getMaster] getName] in {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}} {
        lassign [$iterm getAvgXY] found x y
        lappend gated_nets [list $net $x $y]
      }
    }
  }
}

proc tap_spare_gates {gates nets target} {
  set taken {}
  foreach entry $gates {
    lassign $entry gate delay
    set clock [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set best ""
    set best_cost 1e18
    set nearest ""
    set nearest_distance 1e18
    foreach candidate $nets {
      lassign $candidate net nx ny
      if {$net in $taken} {
        continue
      }
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      if {$distance > 40000} {
        continue
      }
      set cost [expr {abs([net_arrival $net] + $delay - $target) + $distance / 4000.0}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      set best $nearest
    }
    lappend taken $best
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $best
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
  }
}

proc spare_flop_arrival {gate} {
  set latest -1e9
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "spare flop [[$iterm getInst] getName] has no clock arrival"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend spare_gates [list $inst 35.0]
  }
}
tap_spare_gates $spare_gates $gated_nets $target
estimate_parasitics -placement

# Tap again with each gate's measured delay to its flops
set measured {}
foreach entry $spare_gates {
  set gate [lindex $entry 0]
  lappend measured [list $gate [expr {[spare_flop_arrival $gate] - [net_arrival [[$gate findITerm CLK] getNet]]}]]
}
tap_spare_gates $measured $gated_nets $target
estimate_parasitics -placement
set spare_arrivals [lsort -real [lmap entry $spare_gates {spare_flop_arrival [lindex $entry 0]}]]
puts [format "Clock repair: %d spare clock gates on gated branches, spare flops %.1f to %.1f ps with the gates open" \
  [llength $spare_gates] [lindex $spare_arrivals 0] [lindex $spare_arrivals end]]

# Tie the spare gates' enables low
foreach entry $spare_gates {
  set gate [lindex $entry 0]
  regexp {^(spare_c\d+)_} [$gate getName] match cluster
  set low [$block findNet ${cluster}_lo]
  unset_dont_touch [get_nets ${cluster}_lo]
  foreach pin {ENA SE} {
    [$gate findITerm $pin] connect $low
  }
  set_dont_touch [get_nets ${cluster}_lo]
}
estimate_parasitics -placement
puts "Clock repair: [strengthen_slow_drivers $stronger] tree buffers and clock gates strengthened after the taps"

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
