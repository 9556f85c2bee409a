# Scan chains stitched again by clock leaf

# The chains were first stitched after a rough placement, so by now their
# links run far, repair has buffered them, and neighbours in a chain hang on
# leaves whose arrivals differ by up to 20 ps, which hold repair then pads.
# Once the tree stands, stitch them again from where the flops stand, in the
# same bands and loops, and take neighbours from one leaf wherever one lies
# close by.
set block [ord::get_db_block]

# Tell a buffer or inverter, which repair may have put on a scan path
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match *INV* $master] || [string match HB* $master]}]
}

# Find the scan inputs that a net reaches through repeaters
proc reached_scan_inputs {net repeaters_name} {
  upvar $repeaters_name repeaters
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        lappend repeaters $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Tell whether a net reaches another through repeaters
proc reaches_net {net target} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq $target} {
      return 1
    }
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Follow a chain from its scan_in port through the SI pins
proc chain_flops {block chain repeaters_name head_name} {
  upvar $repeaters_name repeaters
  upvar $head_name head
  set flops {}
  set inputs [reached_scan_inputs [[$block findBTerm "scan_in\[$chain\]"] getNet] unused]
  if {[llength $inputs] != 1} {
    error "scan chain $chain starts on [llength $inputs] scan inputs"
  }
  set head [[lindex $inputs 0] getNet]
  while {[llength $inputs] == 1} {
    set flop [[lindex $inputs 0] getInst]
    lappend flops $flop
    set inputs [reached_scan_inputs [[$flop findITerm QN] getNet] repeaters]
  }
  if {[llength $inputs] > 1} {
    error "scan chain $chain forks behind [[lindex $flops end] getName]"
  }
  return $flops
}

# Find the pin that ends a chain: the scan_out port, or the input of the
# first repeater on the way to it. Only repeaters that serve the port alone
# count, since a repeater that also drives logic carries the flop's value to
# that logic and must stay where it is.
proc chain_tail {block chain} {
  set iterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$iterm getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq "" || ![is_repeater $driver] || $loads != 1} {
      return [list $iterm $net]
    }
    set iterm [$driver findITerm A]
    set net [$iterm getNet]
  }
}

# Order a band of flops as a loop that starts and ends at its west end
proc loop_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $lower $upper]
}

# Find the clock arrival of a flop's leaf, once for each leaf net
proc leaf_arrival {flop} {
  global leaf_arrivals
  set leaf [[[$flop findITerm CLK] getNet] getName]
  if {![info exists leaf_arrivals($leaf)]} {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    set leaf_arrivals($leaf) [expr {$arrival eq "" ? 0.0 : $arrival}]
  }
  return $leaf_arrivals($leaf)
}

# Sort each run of flops by clock net
# A run of 32 flops along a loop spans a few microns, so no link grows long.
# Within a run the nets go from the latest clock to the earliest, so that a
# link between two leaves gains hold time from their skew, and each net's
# flops keep their order.
proc leaf_order {flops} {
  set run 32
  set order {}
  for {set first 0} {$first < [llength $flops]} {incr first $run} {
    set groups [dict create]
    foreach entry [lrange $flops $first [expr {$first + $run - 1}]] {
      set flop [lindex $entry 0]
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {leaf members} $groups {
      lappend keyed [list [leaf_arrival [lindex $members 0]] $members]
    }
    foreach group [lsort -real -decreasing -index 0 $keyed] {
      lappend order {*}[lindex $group 1]
    }
  }
  return $order
}

# Take the chains apart, keeping their ends
set chains $::env(SCAN_CHAINS)
set apb_chain $::env(SCAN_APB_CHAIN)
set repeaters {}
set core_flops {}
set apb_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [chain_flops $block $chain repeaters head]
  lassign [chain_tail $block $chain] tail tail_net
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  if {$tail_net ne $last_net && ![reaches_net $last_net $tail_net]} {
    error "scan chain $chain does not end on scan_out\[$chain\]"
  }
  set heads($chain) $head
  set tails($chain) $tail
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$chain == $apb_chain} {
      lappend apb_flops [list $flop $x $y]
    } else {
      lappend core_flops [list $flop $x $y]
    }
  }
}

# Cut the core_clk flops into horizontal bands, one for each chain
set core_chains [expr {$chains - 1}]
set by_y [lsort -integer -index 2 $core_flops]
set total [llength $by_y]
set orders {}
set chain 0
for {set band 0} {$band < $core_chains} {incr band} {
  if {$chain == $apb_chain} {
    incr chain
  }
  set first [expr {$band * $total / $core_chains}]
  set last [expr {($band + 1) * $total / $core_chains - 1}]
  dict set orders $chain [leaf_order [loop_order [lrange $by_y $first $last]]]
  incr chain
}
dict set orders $apb_chain [leaf_order [loop_order $apb_flops]]

# Link each chain from its head to its tail
set leaf_changes 0
dict for {chain order} $orders {
  set previous $heads($chain)
  set previous_leaf ""
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
  }
  set tail $tails($chain)
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  puts "Scan restitch: chain $chain, [llength $order] flops"
}
puts "Scan restitch: $leaf_changes changes of clock net along the chains"

# Remove the repeaters that drove scan inputs alone and now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $repeaters] {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set repeaters $kept
}
puts "Scan restitch: $removed repeaters removed"
