# Timing figures of a session

# Worst slack of each path group of a report
proc group_slacks {args} {
  with_output_to_variable text [list report_checks {*}$args -format slack_only -digits 3]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
      dict set slacks [string map {" " _} $group] $slack
    }
  }
  return $slacks
}

# Worst slack over the path groups of a report, or none
proc worst_slack {args} {
  set slacks [dict values [group_slacks {*}$args]]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Write the worst path of every port and path group
proc write_port_slacks {figures} {
  foreach side {max min} {
    foreach port [all_inputs -no_clocks] {
      dict for {group slack} [group_slacks -path_delay $side -from $port] {
        puts $figures "port input $side [get_full_name $port] $group $slack"
      }
    }
    foreach port [all_outputs] {
      dict for {group slack} [group_slacks -path_delay $side -to $port] {
        puts $figures "port output $side [get_full_name $port] $group $slack"
      }
    }
  }
}

# Write what the constraints leave open
proc write_open_items {figures} {
  with_output_to_variable text {check_setup -verbose}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} {
      set kind [string map {" " _} $kind]
    } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> item]} {
      puts $figures "open $kind $item"
    }
  }
  return $text
}
