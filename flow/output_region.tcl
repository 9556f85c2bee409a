# Track output registers along the south edge

# Return the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the net on a cell's one signal input
proc single_input {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  return ""
}

# Return the cells on a net's loads
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Walk back from each output pin to its register
# The pin hangs on the register's QN through an inverter, since the scan flops
# have no Q output.
set block [ord::get_db_block]
set members {}
set registers {}
foreach bterm [$block getBTerms] {
  if {![string match $::env(OUTPUT_REGION_PORTS) [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set inst [net_driver [$bterm getNet]]
  while {$inst ne "" && [$inst findITerm CLK] eq "NULL"} {
    lappend members $inst
    set net [single_input $inst]
    set inst [expr {$net eq "" ? "" : [net_driver $net]}]
  }
  if {$inst ne ""} {
    lappend members $inst
    lappend registers $inst
  }
}

# Take along the cell on each register's D and the clock gate on its CLK
# Either goes only where it serves the registers of the group alone.
foreach register $registers {
  foreach pin {D CLK} {
    set net [[$register findITerm $pin] getNet]
    set inst [net_driver $net]
    if {$inst eq "" || ($pin eq "D" && [$inst findITerm CLK] ne "NULL")} {
      continue
    }
    set alone 1
    foreach load [net_loads $net] {
      if {[lsearch -exact $registers $load] < 0} {
        set alone 0
      }
    }
    if {$alone} {
      lappend members $inst
    }
  }
}
set members [lsort -unique $members]
puts "Output region: [llength $registers] registers, [llength $members] cells"

# Hold them in a strip along the south edge of the core, where the pins go
# This runs before the first placement, so that the scan stitch and the pin
# placer already find the registers by the edge.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::env(OUTPUT_REGION_DEPTH) * $dbu)}]
set region [odb::dbRegion_create $block output_registers]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]
set group [odb::dbGroup_create $region output_registers]
foreach inst $members {
  $group addInst $inst
}
puts [format "Output region: y %.2f to %.2f um" [expr {[$core yMin] / double($dbu)}] \
  [expr {([$core yMin] + $depth) / double($dbu)}]]
