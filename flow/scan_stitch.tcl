# Scan chain stitch

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find a port's net, making one if it has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set block [ord::get_db_block]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch $clock {
    core_clk { lappend core_flops [list $inst $x $y] }
    apb_pclk { lappend apb_flops [list $inst $x $y] }
    default { utl::warn FLW 902 "Scan flop [$inst getName] has clock '$clock', left unstitched" }
  }
}
puts "Scan stitch: [llength $core_flops] core_clk flops, [llength $apb_flops] apb_pclk flops"

# Order a band of flops as a loop that starts and ends at its west end
proc loop_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $lower $upper]
}

# Cut the core_clk flops into horizontal bands, one for each chain
set chains {}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_y [lsort -integer -index 2 $core_flops]
set total [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains $chain [loop_order [lrange $by_y $first $last]]
}
lappend chains $::env(SCAN_APB_CHAIN) [loop_order $apb_flops]

# Link each chain from scan_in to scan_out
foreach {chain flops} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }

  # Move the output port onto the chain, and drop the cell that held it low
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts "Scan stitch: chain $chain, [llength $flops] flops"
}
