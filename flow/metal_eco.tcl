# Metal-only change of a routed layout

set work $::env(ECO_WORK)
set step $::env(ECO_STEP)
set lap_started [clock milliseconds]

proc lap {name} {
  global lap_started
  set now [clock milliseconds]
  set seconds [expr {($now - $lap_started) / 1000.0}]
  set lap_started $now
  puts [format "metal_eco: %-24s %7.1f s" $name $seconds]
  set file [open $::env(ECO_WORK)/times.txt a]
  puts $file [format "%s %.1f" $name $seconds]
  close $file
}

# Check for the wire walker that the held wiring and the checks need
if {[info commands odb::dbWireShapeItr] eq ""} {
  error "metal_eco: odb::dbWireShapeItr is missing from this tool's Tcl"
}

proc read_list {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Gather the shapes of the nets with a non-default rule, held or not
proc ruled_shapes {} {
  set shapes {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      $walker begin [$net getWire]
      while {[$walker next $shape]} {
        if {![$shape isVia]} {
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $boxes {
      set layer_rule [$rule getLayerRule [lindex $box 0]]
      if {$layer_rule ne "NULL"} {
        lappend shapes [list [$net getName] [[lindex $box 0] getName] [$layer_rule getSpacing] {*}[lrange $box 1 end]]
      }
    }
  }
  return $shapes
}

# Find the given nets whose wires come closer to those shapes than their
# rule's spacing
proc spacing_faults {names ruled} {
  set faults {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      foreach other $ruled {
        lassign $other other_name other_layer spacing x0 y0 x1 y1
        if {$other_layer ne $layer || $other_name eq $name} {
          continue
        }
        set dx [expr {max(0, max($x0, [$shape xMin]) - min($x1, [$shape xMax]))}]
        set dy [expr {max(0, max($y0, [$shape yMin]) - min($y1, [$shape yMax]))}]
        if {hypot($dx, $dy) < $spacing} {
          puts "metal_eco: $name on $layer within $spacing of $other_name"
          lappend faults $name
        }
      }
    }
  }
  return [lsort -unique $faults]
}

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {$step eq "write"} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
lap "read ($step)"

if {$step eq "route"} {
  # Define the edit commands of the change script
  # Each command records the nets whose pins it changes, and only these are
  # routed again.
  set ::eco_nets [dict create]
  set ::eco_cells [dict create]
  set ::eco_refill 0
  set ::eco_boxes {}

  proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "metal_eco: no cell $name"
    }
    return $inst
  }

  proc eco_iterm {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal_eco: $inst_name has no pin $pin"
    }
    return $iterm
  }

  proc eco_touch {net} {
    if {$net eq "NULL"} {
      return
    }
    if {[$net isSpecial]} {
      error "metal_eco: [$net getName] is a supply net"
    }
    dict set ::eco_nets [$net getName] 1
  }

  proc eco_make_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      error "metal_eco: net $name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    eco_touch $net
    puts "metal_eco: new net $name"
    return $name
  }

  proc eco_connect {inst_name pin net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      error "metal_eco: no net $net_name"
    }
    set iterm [eco_iterm $inst_name $pin]
    set old [$iterm getNet]
    eco_touch $old
    eco_touch $net
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    dict set ::eco_cells $inst_name 1
    puts "metal_eco: $inst_name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
  }

  proc eco_disconnect {inst_name pin} {
    set iterm [eco_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
      return
    }
    eco_touch $old
    $iterm disconnect
    dict set ::eco_cells $inst_name 1
    puts "metal_eco: $inst_name/$pin from [$old getName] to open"
  }

  proc eco_reroute {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      error "metal_eco: no net $net_name"
    }
    eco_touch $net
    puts "metal_eco: $net_name routed again"
  }

  # Put a new cell in place of the fill under it
  # This changes the base layers, so a metal-only change never uses it.
  proc eco_add_cell {name master_name x y orient} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "metal_eco: no master $master_name"
    }
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {[$box xMax] <= $x || [$box xMin] >= $x1 || [$box yMax] <= $y || [$box yMin] >= $y1} {
        continue
      }
      set other_master [$other getMaster]
      if {![$other_master isFiller] && ![string match DECAP* [$other_master getName]]} {
        error "metal_eco: $name would overlap [$other getName]"
      }
      puts "metal_eco: fill [$other getName] removed for $name"
      odb::dbInst_destroy $other
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set ::eco_refill 1
    # Keep the end-of-line and spacing reach of the cell's pins in view
    set reach 100
    lappend ::eco_boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    dict set ::eco_cells $name 1
    puts "metal_eco: new cell $name ($master_name) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    return $name
  }

  # Apply the change
  puts "metal_eco: change script $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)

  # Take back the names that the change script may have used for its own
  set block [ord::get_db_block]
  set work $::env(ECO_WORK)
  set step $::env(ECO_STEP)
  if {$::eco_refill} {
    filler_placement $::env(FILL_CELLS)
  }

  # Route again every net whose wire on the two lowest layers comes near a new cell
  # Its wire would short to the cell's pins or bar the way into them.
  if {[llength $::eco_boxes] > 0} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [dict create]
    foreach box $::eco_boxes {
      for {set row [expr {[lindex $box 1] / $row_height}]} {$row <= [lindex $box 3] / $row_height} {incr row} {
        dict lappend rows $row $box
      }
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set crossing 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $::eco_nets [$net getName]]} {
        continue
      }
      $walker begin [$net getWire]
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 2} {
          continue
        }
        set hit 0
        for {set row [expr {[$shape yMin] / $row_height}]} {$row <= [$shape yMax] / $row_height} {incr row} {
          if {![dict exists $rows $row]} {
            continue
          }
          foreach box [dict get $rows $row] {
            if {[$shape xMax] > [lindex $box 0] && [$shape xMin] < [lindex $box 2] \
              && [$shape yMax] > [lindex $box 1] && [$shape yMin] < [lindex $box 3]} {
              set hit 1
              break
            }
          }
        }
        if {$hit} {
          eco_touch $net
          incr crossing
          break
        }
      }
    }
    puts "metal_eco: $crossing nets cross the new cells and are routed again"
  }

  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  lap "edits"

  set changed [lsort [dict keys $::eco_nets]]
  if {[llength $changed] == 0} {
    error "metal_eco: the change touches no net"
  }
  set file [open $work/changed_nets.txt w]
  puts $file [join $changed \n]
  close $file
  set file [open $work/changed_cells.txt w]
  puts $file [join [lsort [dict keys $::eco_cells]] \n]
  close $file
  puts "metal_eco: [llength $changed] nets changed: [join $changed]"

  # Check that each changed net has exactly one driver
  foreach name $changed {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers + $loads == 0} {
      puts "metal_eco: $name is left without pins"
    } elseif {$drivers != 1} {
      error "metal_eco: $name has $drivers drivers and $loads loads"
    } elseif {$loads == 0} {
      puts "metal_eco: $name is left without a load"
    }
  }

  # Remove the changed nets' wires and write the patched layout
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_def $work/patched.def
  lap "patched DEF"

  # Hold every other net as special wiring
  # The router moves the wires of regular nets to make way, FIXED and
  # dont_touch ones too, and the clock trunks with them. Special wires stay.
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::eco_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "metal_eco: $held nets held with $boxes shapes"
  lap "hold"

  # Route the changed nets
  set cells [llength [$block getInsts]]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  lap "global route"
  detailed_route -output_drc $work/route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
  lap "detailed route"

  # Route again with the clock trunks' spacing the nets that came too close
  # Held wires carry no non-default rule, so the router keeps only the
  # default spacing from them. A rule of the widest spacings is given to
  # these nets for a second route and taken off again after it.
  set close [spacing_faults $changed [ruled_shapes]]
  if {[llength $close] > 0} {
    set spacing [dict create]
    foreach rule [$block getNonDefaultRules] {
      foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set value [$layer_rule getSpacing]
        if {$value > [$layer getSpacing] && (![dict exists $spacing [$layer getName]] || $value > [dict get $spacing [$layer getName]])} {
          dict set spacing [$layer getName] $value
        }
      }
    }
    set microns [$block getDbUnitsPerMicron]
    create_ndr -name metal_eco_spacing -spacing [concat {*}[lmap {layer value} $spacing {list $layer [expr {double($value) / $microns}]}]]
    set spaced {}
    foreach name $close {
      set net [$block findNet $name]
      if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr metal_eco_spacing -net $name
        lappend spaced $name
      }
      odb::dbWire_destroy [$net getWire]
    }
    puts "metal_eco: [llength $close] nets routed again with the spacing [join $spacing]"
    global_route -allow_congestion
    detailed_route -output_drc $work/route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
    foreach name $spaced {
      [$block findNet $name] setNonDefaultRule NULL
    }
    lap "second route"
  }
  set violations [drt::detailed_route_num_drvs]
  puts "metal_eco: router violations $violations"
  set file [open $work/route_violations.txt w]
  puts $file $violations
  close $file

  # Check that routing added no cell
  if {[llength [$block getInsts]] != $cells} {
    error "metal_eco: routing changed the cell count from $cells to [llength [$block getInsts]]"
  }
  write_def $work/routed.def
  lap "routed DEF"
  if {$violations > 0} {
    error "metal_eco: the router left $violations violations, listed in $work/route_drc.rpt"
  }
}

if {$step eq "write"} {
  set changed [read_list $work/changed_nets.txt]

  # Check the rules, and the antennas of the changed nets
  drt::check_drc -output_file $work/final_drc.rpt
  set antennas 0
  foreach name $changed {
    if {[$block findNet $name] ne "NULL"} {
      incr antennas [check_antennas -net $name]
    }
  }
  puts "metal_eco: antenna violations on the changed nets $antennas"
  set file [open $work/antenna_violations.txt w]
  puts $file $antennas
  close $file

  # Check the spacing of the non-default rules, which the rule check leaves out
  set close [llength [spacing_faults $changed [ruled_shapes]]]
  puts "metal_eco: nets too close to a net with a non-default rule: $close"
  set file [open $work/rule_spacing_violations.txt w]
  puts $file $close
  close $file
  lap "rule check"

  # Write the netlist without the physical cells
  set physical {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal
        }
      }
      if {$signal == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
  lap "netlist"

  # List the cells that the change leaves without a load
  # Candidates are the cells that the change touched and the drivers of the
  # changed nets, such as a gate whose loads all moved to a spare.
  set candidates [dict create]
  foreach name [read_list $work/changed_cells.txt] {
    if {$name ne "" && [$block findInst $name] ne "NULL"} {
      dict set candidates $name 1
    }
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set candidates [[$iterm getInst] getName] 1
      }
    }
  }
  set unloaded {}
  foreach name [lsort [dict keys $candidates]] {
    set outputs 0
    set loaded 0
    foreach iterm [[$block findInst $name] getITerms] {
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
      lappend unloaded $name
    }
  }
  set file [open $::env(ECO_UNLOADED) w]
  if {[llength $unloaded] > 0} {
    puts $file [join $unloaded \n]
  }
  close $file
  puts "metal_eco: [llength $unloaded] cells left without a load: [join $unloaded]"

  # Extract with the flow's rules, set up as for its final report
  # The layer values of the set-up script are in Liberty's units, so the
  # libraries come first.
  source $::env(SET_RC_TCL)
  source $::env(PRE_FINAL_REPORT_TCL)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  lap "extraction"
}

if {$step eq "check"} {
  # Check the release's rules, for the violations that it had already
  drt::check_drc -output_file $work/release_drc.rpt
  lap "release rule check"
}
