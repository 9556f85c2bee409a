# Clock leaf trim on the routed extraction

# The tree's repair balances the leaves on the placement's estimate, which
# misjudges a routed leaf by up to 10 ps either way. Here the routed clock is
# extracted, and each leaf driver that arrives outside a 36 ps window around
# the median sink arrival swaps its threshold voltage: an early one one step
# slower (SLVT to LVT, LVT to RVT), a late one one step faster. The three
# flavours of a buffer or clock gate share one footprint and one set of
# pins, so no wire changes. The spare flops count at their clock gate's input
# plus the gate's 35 ps, since their tied enables stop the timer's clock
# there.
set trim_window 18.0
set spare_gate_delay 35.0

# Return the master one threshold step faster or slower, if the kit has it
proc flavour {master step} {
  if {![regexp {^((?:BUF|ICG)\w+_ASAP7_75t_)(R|L|SL)$} $master match stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($step eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set swapped "$stem[lindex $order $index]"
  if {[[ord::get_db] findMaster $swapped] eq "NULL"} {
    return ""
  }
  return $swapped
}

# Extract the routed wires for every corner, by OpenROAD's extractor with the
# kit's via resistance (flow/extract_open.tcl), which reads the clock edges as
# sign-off does. The router's own extraction reads them up to 7 ps sharper.
# The trim swaps masters of one footprint only, so these wires stay true to
# the end of it.
set trim_def $::env(RESULTS_DIR)/clock_trim.def
set trim_spef $::env(RESULTS_DIR)/clock_trim.spef
set trim_log $::env(LOG_DIR)/clock_trim_extract.log
write_def $trim_def
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(EXTRACT_DEF) $trim_def
set ::env(EXTRACT_SPEF) $trim_spef
if {[catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract_open.tcl > $trim_log 2>@1} message]
    || ![file isfile $trim_spef]} {
  error "Clock trim: the open extraction failed ($message), log in $trim_log"
}
puts "Clock trim: wires from OpenROAD's extractor, log in $trim_log"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $trim_spef
}

# Gather each clock driver's sinks and their late arrivals
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc sink_arrivals {gate_delay} {
  set drivers [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match ICG* $master] || [string match spare_* [$inst getName]] || $arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set iterm [$inst findITerm [expr {[string match fakeram* $master] ? "clk" : "CLK"}]]
    dict lappend drivers [driver_of $iterm] $arrival
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set clock [$inst findITerm CLK]
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      dict lappend drivers [driver_of $clock] [expr {$arrival + $gate_delay}]
    }
  }
  return $drivers
}

# Swap the leaf drivers outside the window, in up to four rounds
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set drivers [sink_arrivals $spare_gate_delay]
  set arrivals [lsort -real [concat {*}[dict values $drivers]]]
  set centre [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "Clock trim: round %d, sinks %.1f to %.1f ps, median %.1f ps" \
    [expr {$round + 1}] [lindex $arrivals 0] [lindex $arrivals end] $centre]
  set swaps {}
  dict for {driver times} $drivers {
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    if {$late > $centre + $trim_window && [flavour $master faster] ne ""} {
      lappend swaps $driver [flavour $master faster]
    } elseif {$early < $centre - $trim_window && [flavour $master slower] ne ""} {
      lappend swaps $driver [flavour $master slower]
    }
  }
  if {[llength $swaps] == 0} {
    break
  }
  foreach {driver master} $swaps {
    $driver swapMaster [[ord::get_db] findMaster $master]
  }
  incr swapped [expr {[llength $swaps] / 2}]
}
set drivers [sink_arrivals $spare_gate_delay]
set arrivals [lsort -real [concat {*}[dict values $drivers]]]
puts [format "Clock trim: %d leaf drivers swapped, sinks %.1f to %.1f ps" $swapped [lindex $arrivals 0] [lindex $arrivals end]]

# Speed up the driver of each clock net with a sink above the transition aim
# A long branch can end a few picoseconds above the aim at the slow corner.
# One threshold step on its driver sharpens the edge without moving a wire,
# and shifts that branch by a few picoseconds, well inside the skew room.
set transition_aim 45.0

# Return the driver of the net on a clock pin
proc pin_driver {pin} {
  set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $source] != 1} {
    return ""
  }
  return [sta::sta_to_db_inst [[lindex $source 0] instance]]
}

# List the clock pins above the aim, worst first
proc slow_clock_pins {aim} {
  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $aim} {
      lappend slow [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

set sharpened 0
for {set round 0} {$round < 2} {incr round} {
  set slow_drivers [dict create]
  foreach entry [slow_clock_pins $transition_aim] {
    lassign $entry pin slew
    set driver [pin_driver $pin]
    if {$driver ne "" && [flavour [[$driver getMaster] getName] faster] ne "" && ![dict exists $slow_drivers $driver]} {
      dict set slow_drivers $driver [list [get_full_name $pin] $slew]
    }
  }
  if {[dict size $slow_drivers] == 0} {
    break
  }
  dict for {driver entry} $slow_drivers {
    lassign $entry pin slew
    puts [format "Clock trim: %s at %.1f ps, %s now %s" $pin $slew [$driver getName] \
      [flavour [[$driver getMaster] getName] faster]]
    $driver swapMaster [[ord::get_db] findMaster [flavour [[$driver getMaster] getName] faster]]
    incr sharpened
  }
}
puts "Clock trim: $sharpened clock drivers sharpened for the $transition_aim ps transition aim"
set slow [slow_clock_pins $transition_aim]
foreach entry [lrange $slow 0 9] {
  puts [format "Clock trim: %s still at %.1f ps" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
}
puts "Clock trim: [llength $slow] clock pins above the $transition_aim ps aim"
file delete $trim_def $trim_spef
