# Spare cells

# Clusters of spare cells let a later fix change the metal layers alone. A
# cover lattice puts one cluster within reach of every register, and the
# control units get more, in proportion to their registers, out of a budget
# taken from the standard-cell area. Each cluster is created beside registers,
# legalized once and then fixed, and its list is written for the checks that
# exempt the spares (Spare cells in the specification).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Kit of one cluster, in placement order
set spare_kit {
  flop       SDFHx1_ASAP7_75t_R  2
  clock_gate ICGx1_ASAP7_75t_R   1
  nand2      NAND2x1_ASAP7_75t_L 2
  nor2       NOR2x1_ASAP7_75t_L  2
  aoi22      AOI22x1_ASAP7_75t_L 1
  oai22      OAI22x1_ASAP7_75t_L 1
  xor2       XOR2x1_ASAP7_75t_L  1
  inv        INVx3_ASAP7_75t_L   2
  buf        BUFx4_ASAP7_75t_L   2
  tie_hi     TIEHIx1_ASAP7_75t_L 1
  tie_lo     TIELOx1_ASAP7_75t_L 1
}
set spare_share 0.015
set cover_radius 24.0
# Control units by instance name: engine control and bucket queue, ingress
# steering, egress merge (its FIFOs left out), APB registers and the
# configuration crossing
set control_pattern {^(g_engine\\?\[\d+\\?\]\.u_engine\.u_(?:control|queue)|u_ingress|u_egress(?!\.g_fifo)|u_apb_regs|u_config_sync)\.}

# Measure the kit and the standard-cell area
set kit_area 0.0
foreach {kind master count} $spare_kit {
  set lef [$db findMaster $master]
  set kit_area [expr {$kit_area + $count * [$lef getWidth] * [$lef getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set budget [expr {int($spare_share * $cell_area / $kit_area)}]
puts [format "Spare cells: kit of %.3f um2, standard cells %.1f um2, budget %d clusters" $kit_area $cell_area $budget]

# Gather the registers, with the control unit that each belongs to
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set name [$inst getName]
  set unit ""
  regexp $control_pattern $name match unit
  lassign [$inst getLocation] x y
  lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit]
}
puts "Spare cells: [llength $registers] registers"

# Bin points for nearest-cluster queries
proc bin_key {x y} {
  return "[expr {int(floor($x / 10.0))}],[expr {int(floor($y / 10.0))}]"
}

proc nearest_distance {bins x y reach} {
  set best 1e9
  set span [expr {int(ceil($reach / 10.0))}]
  set bx [expr {int(floor($x / 10.0))}]
  set by [expr {int(floor($y / 10.0))}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $bins "$i,$j"]} {
        continue
      }
      foreach point [dict get $bins "$i,$j"] {
        lassign $point px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
      }
    }
  }
  return $best
}

# Place clusters on a lattice over a set of registers
# Lattice points of Manhattan radius r lie r apart in y and 2r apart in x,
# every other row shifted by r, so their diamonds tile the plane. A point
# that reaches registers moves onto the nearest of them, which always stands
# in the standard-cell area, and a register still beyond the radius then gets
# a cluster of its own.
proc lattice_clusters {points radius} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set register_bins [dict create]
  foreach point $points {
    dict lappend register_bins [bin_key {*}[lrange $point 0 1]] $point
  }
  set centres {}
  set row 0
  for {set y $y0} {$y <= $y1 + $radius} {set y [expr {$y + $radius}]} {
    for {set x [expr {$x0 + ($row % 2) * $radius}]} {$x <= $x1 + $radius} {set x [expr {$x + 2 * $radius}]} {
      set best 1e9
      set span [expr {int(ceil($radius / 10.0))}]
      set bx [expr {int(floor($x / 10.0))}]
      set by [expr {int(floor($y / 10.0))}]
      for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
          if {![dict exists $register_bins "$i,$j"]} {
            continue
          }
          foreach point [dict get $register_bins "$i,$j"] {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance <= $radius && $distance < $best} {
              set best $distance
              set nearest [list $px $py]
            }
          }
        }
      }
      if {$best < 1e9} {
        lappend centres $nearest
      }
    }
    incr row
  }

  # Give every register still out of reach a cluster of its own
  set centre_bins [dict create]
  foreach centre $centres {
    dict lappend centre_bins [bin_key {*}$centre] $centre
  }
  foreach point $points {
    lassign $point px py
    if {[nearest_distance $centre_bins $px $py $radius] > $radius} {
      lappend centres [list $px $py]
      dict lappend centre_bins [bin_key $px $py] [list $px $py]
    }
  }
  return $centres
}

# Cover every register
set clusters {}
foreach centre [lattice_clusters $registers $cover_radius] {
  lappend clusters [list {*}$centre cover]
}
set cover_count [llength $clusters]

# Share the rest of the budget among the control units
set unit_registers [dict create]
foreach register $registers {
  set unit [lindex $register 2]
  if {$unit ne ""} {
    dict lappend unit_registers $unit $register
  }
}
set control_registers 0
dict for {unit points} $unit_registers {
  incr control_registers [llength $points]
}
set control_budget [expr {max(0, $budget - $cover_count)}]

# Split each unit's registers into equal groups along its longer side, and
# put a cluster on the register nearest each group's centre. Each unit gets
# three groups, and the rest of the budget goes by register count.
proc split_groups {points groups} {
  if {$groups <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first / $groups}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

foreach unit [lsort [dict keys $unit_registers]] {
  set points [dict get $unit_registers $unit]
  set share [expr {$control_budget - 3 * [dict size $unit_registers]}]
  set groups [expr {3 + max(0, int(round($share * [llength $points] / double($control_registers))))}]
  foreach group [split_groups $points $groups] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean_x [expr {$sum_x / [llength $group]}]
    set mean_y [expr {$sum_y / [llength $group]}]
    set best 1e9
    foreach point $group {
      set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [lrange $point 0 1]
      }
    }
    lappend clusters [list {*}$nearest "control:[regsub -all {\\} $unit {}]"]
  }
}
puts "Spare cells: $cover_count clusters cover the registers, [expr {[llength $clusters] - $cover_count}] more for the control units"

# Create each cluster's cells and tie their inputs
# The clock gate's inputs stay unconnected until the tree stands, because a
# pin on a dont_touch tie net can't be moved and the timer sees no clock
# through a gate whose enable is tied low. The flops clock from the cluster's
# clock gate, so that they stand still while its enable is low, and every
# other output stays open.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set spare_clusters {}
set index 0
foreach cluster $clusters {
  lassign $cluster cx cy purpose
  set name [format "c%03d" $index]
  set low [odb::dbNet_create $block "spare_${name}_lo"]
  set high [odb::dbNet_create $block "spare_${name}_hi"]
  set gated [odb::dbNet_create $block "spare_${name}_gclk"]
  set x [expr {int($cx * $dbu) - 2000}]
  set y [expr {int($cy * $dbu)}]
  set cells {}
  foreach {kind master count} $spare_kit {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_${kind}_$i"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie_hi"} {
          $iterm connect $high
        } elseif {$kind eq "tie_lo"} {
          $iterm connect $low
        } elseif {$kind eq "clock_gate" && $pin eq "GCLK"} {
          $iterm connect $gated
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $gated
        } elseif {$kind eq "clock_gate"} {
          continue
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$x > int($cx * $dbu) + 2000} {
        set x [expr {int($cx * $dbu) - 2000}]
        set y [expr {$y + $row_height}]
      }
      lappend cells $inst
      lappend spares [list $inst $kind $name]
    }
  }
  lappend spare_clusters [list $name [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}] $purpose]
  incr index
}
global_connect

# Keep repair off the spares
# The flops and clock gates stay free of dont_touch, which would stop the
# tree builder once a gate joins a leaf. Repair finds no path through them,
# and their fixed places and the spare report hold them.
foreach entry $spares {
  lassign $entry inst kind
  if {$kind ni {flop clock_gate}} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach cluster $spare_clusters {
  set_dont_touch [get_nets "spare_[lindex $cluster 0]_lo spare_[lindex $cluster 0]_hi"]
}

# Legalize once and fix, which DEF writes as FIXED
detailed_placement
foreach entry $spares {
  [lindex $entry 0] setPlacementStatus FIRM
}

# Write the lists of cells and clusters
set total_area 0.0
set file [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $file "cell,master,kind,cluster,x,y,orient"
foreach entry $spares {
  lassign $entry inst kind name
  set master [$inst getMaster]
  set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  puts $file "[$inst getName],[$master getName],$kind,$name,$x,$y,[$inst getOrient]"
}
close $file
set file [open $::env(RESULTS_DIR)/spare_clusters.csv w]
puts $file "cluster,x,y,purpose"
foreach cluster $spare_clusters {
  puts $file [join $cluster ,]
}
close $file
puts [format "Spare cells: %d cells in %d clusters, %.1f um2 (%.2f%% of the standard cells)" \
  [llength $spares] [llength $spare_clusters] $total_area [expr {100.0 * $total_area / $cell_area}]]
