# Clock skew, insertion delay and clock transition of the final layout

set corner $::env(SKEW_CORNER)
set definition [expr {[info exists ::env(SKEW_DEF)] ? $::env(SKEW_DEF) : "build/pnr/final.def"}]
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : "build/own-checks/final_open.spef"}]
set skew_limit 60.0
set transition_limit 50.0
set platform $::env(FLOW_HOME)/platforms/asap7
puts "check_clock_skew: corner $corner, layout $definition"

# Stop on missing inputs
# Fail without the extraction rather than estimate wires from the placement,
# which would miss the routed detours and could pass a tree that fails.
foreach {role path} [list layout $definition extraction $spef] {
  if {![file isfile $path]} {
    puts "check_clock_skew: $corner: no $role file at $path"
    puts "CLOCK SKEW FAIL"
    exit 1
  }
}

# Read the kit's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}

# Read the libraries of the corner
# The SRAMs have a typical view only, which the long-life grade derates.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${process}_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, the constraints and the wires
read_def $definition

# Open the spare clock gates in this session alone
# Their enables are tied low, so the timer sees no clock at the spare flops.
# Lifting the ties times them as a change that uses them would, and so they
# count as sinks.
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    foreach pin {ENA SE} {
      [$inst findITerm $pin] disconnect
    }
    incr opened
  }
}
puts "check_clock_skew: $opened spare clock gates opened"
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "check_clock_skew: extracted wires from $spef"
read_spef $spef

# Gather the clock pins of the registers and the SRAMs on core_clk
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend sinks $pin
  }
}
set registers [llength $sinks]
foreach instance [get_cells -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins -of_objects $instance -filter "lib_pin_name == clk"]
}
puts "check_clock_skew: $registers register clock pins and [expr {[llength $sinks] - $registers}] SRAM clock pins"

# Measure the insertion delay of every sink, late and early
set late_max -1e9
set late_min 1e9
set early_min 1e9
set unclocked 0
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  if {$late > $late_max} {
    set late_max $late
    set latest [get_full_name $pin]
  }
  if {$late < $late_min} {
    set late_min $late
    set earliest [get_full_name $pin]
  }
  set early_min [expr {min($early_min, $early)}]
}
set skew [expr {$late_max - $late_min}]

# Split the late range between registers and SRAMs
foreach group {registers srams} pins [list [lrange $sinks 0 $registers-1] [lrange $sinks $registers end]] {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set arrivals [lsort -real [lsearch -all -inline -not -exact $arrivals ""]]
  puts [format "check_clock_skew: %s %s late arrival %.1f to %.1f ps" $corner $group [lindex $arrivals 0] [lindex $arrivals end]]
}
set spread [expr {$late_max - $early_min}]
puts [format "check_clock_skew: %s insertion delay late %.1f to %.1f ps, early from %.1f ps" $corner $late_min $late_max $early_min]
puts "check_clock_skew: latest sink $latest"
puts "check_clock_skew: earliest sink $earliest"
puts [format "FIGURE %s_insertion_delay_ps %.1f %.1f" $corner $late_min $late_max]
puts [format "FIGURE %s_global_skew_ps %.1f" $corner $skew]
puts [format "FIGURE %s_late_to_early_spread_ps %.1f" $corner $spread]

# Report the skew between launch and capture of the timed paths too
report_clock_skew -setup
report_clock_skew -hold

# Measure the transition at every pin of the clock network
set clock_pins 0
set worst_slew 0.0
set slow_pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $transition_limit} {
    incr slow_pins
  }
}
puts [format "check_clock_skew: %d clock pins, worst transition %.1f ps at %s" $clock_pins $worst_slew $worst_pin]
puts [format "FIGURE %s_worst_clock_transition_ps %.1f" $corner $worst_slew]

# Find the drivers that the extraction leaves out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set reported 0
set listed 0
set bare_clock {}
foreach line [split $annotation "\n"] {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) } $text -> count]} {
    incr reported $count
    continue
  }
  incr listed
  set pin [sta::find_pin $text]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend bare_clock "$text (not found)"
  } elseif {[sta::is_clock $pin]} {
    lappend bare_clock $text
  }
}
puts "check_clock_skew: $reported drivers without extracted wires, [llength $bare_clock] of them in the clock network"

# Judge the corner
set misses {}
if {$unclocked > 0} {
  lappend misses "$unclocked sinks without a clock arrival"
}
if {$listed != $reported} {
  lappend misses "the annotation report lists $listed of $reported drivers"
}
if {[llength $bare_clock] > 0} {
  lappend misses "[llength $bare_clock] clock drivers without extracted wires, first [lindex $bare_clock 0]"
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {$slow_pins > 0} {
  lappend misses "$slow_pins clock pins over $transition_limit ps of transition"
}
if {[llength $misses] > 0} {
  puts "check_clock_skew: $corner: [join $misses {, }]"
  puts "CLOCK SKEW FAIL"
  exit 1
}
puts [format "check_clock_skew: %s skew %.1f ps and transitions within the limits" $corner $skew]
puts "CLOCK SKEW PASS"
