# Scan enable tree

# The scan enable reaches every scan flop and clock gate, about 41,000 pins.
# Left to timing repair it became chains of buffers 64 deep with seven loads
# each. It is untimed in both modes (a constant in the functional mode and in
# shift), so only its slew counts. Build it here as a plain tree by location.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]

# Collect the pins behind the buffers that placement has put on the net
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match *INV* $master] || [string match HB* $master]}]
}

set sinks {}
set repeaters {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      # Inverters are INV* and the clock inverters CKINVDC*, both *INV*
      set flip [string match *INV* [[$inst getMaster] getName]]
      lappend repeaters $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
      continue
    }
    if {$inverted} {
      error "scan enable reaches [$inst getName] inverted"
    }
    lappend sinks $iterm
  }
}
puts "Scan enable tree: [llength $sinks] pins behind [llength $repeaters] repeaters"

# Take the old repeaters out and join every pin to the port's net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $port_net && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Split a set of loads along its longer side until each part is small
# The cut falls between whole parts, so nearly every part comes out full.
proc split_loads {loads limit} {
  set count [llength $loads]
  if {$count <= $limit} {
    return [list $loads]
  }
  set parts [expr {($count + $limit - 1) / $limit}]
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_loads [lrange $sorted $cut end] $limit]]
}

# Drive each part from a buffer at its centre
proc drive_parts {block master parts level} {
  set drivers {}
  set count 0
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach load $part {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    set name "scan_en_tree_${level}_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr count
  }
  return $drivers
}

# Build the levels from the pins up
# A leaf BUFx4 drives at most 32 pins within a few microns, and each upper
# BUFx12f at most 12 buffers, which keeps every edge well inside 90 ps.
set loads {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $iterm $x $y]
}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_L]
set level 0
set loads [drive_parts $block $leaf_master [split_loads $loads 32] $level]
puts "Scan enable tree: level $level, [llength $loads] buffers"
while {[llength $loads] > 1} {
  incr level
  set loads [drive_parts $block $upper_master [split_loads $loads 12] $level]
  puts "Scan enable tree: level $level, [llength $loads] buffers"
}
set root_input [lindex $loads 0 0]
$root_input disconnect
$root_input connect $port_net

# Place the tree legally
# Repair may still buffer its upper nets, which span a quarter of the die, for
# slew. Kept out of repair, they read 397 ps at the slow corner.
detailed_placement
puts "Scan enable tree: [expr {$level + 1}] levels"
