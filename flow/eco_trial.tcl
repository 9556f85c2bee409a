# Metal-only trial on the spare cells

# Choose the engine, and name a net or gate here to override the queries
set trial_engine 0
set trial_control_net ""
set trial_apb_gate ""
set trial_max_loads 4

set block [ord::get_db_block]

# Query the layout
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the spare clusters by their tie nets
# Each cluster has the nets spare_<cluster>_lo and spare_<cluster>_hi, and
# its cells are named spare_<cluster>_<kind><index>.
set clusters [dict create]
foreach net [$block getNets] {
  if {[regexp {^spare_(.+)_(lo|hi)$} [$net getName] match cluster level]} {
    dict set clusters $cluster $level $net
    dict set clusters $cluster cells {}
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach name [dict keys $clusters] {
    if {[string first "spare_${name}_" [$inst getName]] == 0} {
      dict with clusters $name {
        lappend cells $inst
      }
    }
  }
}
dict for {name cluster} $clusters {
  if {![dict exists $cluster lo] || ![dict exists $cluster hi] || [llength [dict get $cluster cells]] == 0} {
    dict unset clusters $name
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst [dict get $cluster cells] {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $cluster cells]]
  dict set clusters $name centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
if {[dict size $clusters] == 0} {
  error "eco_trial: no spare clusters in the layout"
}
puts "eco_trial: [dict size $clusters] spare clusters"

# List the free spares of a kind
# A spare is free while its inputs sit on the cluster's own nets (ties and
# gated clock) and its outputs drive nothing outside the cluster.
proc free_spares {cluster_name pattern} {
  global clusters
  set cluster [dict get $clusters $cluster_name]
  set free {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $cluster cells]] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getBTerms]] > 0} {
          set used 1
        }
        foreach load [loads_of $net] {
          if {![string match spare_${cluster_name}_* [[$load getInst] getName]]} {
            set used 1
          }
        }
      } elseif {![string match spare_${cluster_name}_* [$net getName]]
                && !([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        # A spare clock gate's clock pin stands on the tree from the start
        set used 1
      }
    }
    if {!$used} {
      lappend free [$inst getName]
    }
  }
  return $free
}

# Find the nearest cluster with enough free spares of each kind
proc nearest_cluster {x y needs} {
  global clusters
  set best ""
  set best_distance 1e18
  dict for {name cluster} $clusters {
    set enough 1
    foreach {pattern count} $needs {
      if {[llength [free_spares $name $pattern]] < $count} {
        set enough 0
      }
    }
    lassign [dict get $cluster centre] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$enough && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_trial: no cluster has the spares $needs"
  }
  puts [format "eco_trial: cluster %s, %.1f um from the target" $best [expr {$best_distance / 1000.0}]]
  return $best
}

# Put an inverter pair into a net of the engine's control logic
# The net is driven by a control register and feeds a gate; that load moves
# behind the pair.
set prefix "g_engine\\\[$trial_engine\\\].u_engine.u_control."
set control_net ""
set control_load ""
if {$trial_control_net ne ""} {
  set control_net [$block findNet $trial_control_net]
} else {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend candidates [$iterm getNet]
      }
    }
  }
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
    if {[$net getSigType] ne "SIGNAL" || [llength [loads_of $net]] > $trial_max_loads} {
      continue
    }
    foreach load [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} [loads_of $net]] {
      if {![[[$load getInst] getMaster] isSequential] && ![string match spare_* [[$load getInst] getName]]} {
        set control_net $net
        set control_load $load
        break
      }
    }
    if {$control_net ne ""} {
      break
    }
  }
}
if {$control_net eq "" || $control_net eq "NULL"} {
  error "eco_trial: no net of $prefix found for the inverter pair"
}
if {$control_load eq ""} {
  foreach load [loads_of $control_net] {
    if {![[[$load getInst] getMaster] isSequential]} {
      set control_load $load
      break
    }
  }
}
puts "eco_trial: control net [$control_net getName], load [pin_name $control_load]"
lassign [location [$control_load getInst]] x y
set cluster [nearest_cluster $x $y {INV* 2}]
lassign [free_spares $cluster INV*] first second
set net_name [$control_net getName]
set load_inst [[$control_load getInst] getName]
set load_pin [[$control_load getMTerm] getName]
eco_make_net eco_ctrl_mid
eco_make_net eco_ctrl_out
eco_connect $first A $net_name
eco_connect $first Y eco_ctrl_mid
eco_connect $second A eco_ctrl_mid
eco_connect $second Y eco_ctrl_out
eco_connect $load_inst $load_pin eco_ctrl_out
set control_place [list $x $y]

# Rebuild a gate of the APB read path from spares
# Search the fan-in of the read data registers for a two-input gate that a
# NAND2 and inverters can take over, with few loads. The base gate stays in
# place with its output open.
set recipes {AND2* {1 1} OR2* {1 2} NAND2* {2 0}}
set apb_gate ""
if {$trial_apb_gate ne ""} {
  set apb_gate [$block findInst $trial_apb_gate]
  if {$apb_gate eq "NULL"} {
    error "eco_trial: no cell $trial_apb_gate"
  }
} else {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first u_apb_regs.apb_prdata [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    set frontier [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    for {set depth 1} {$depth <= 4} {incr depth} {
      set next {}
      foreach net $frontier {
        set driver [driver_of $net]
        if {$driver eq ""} {
          continue
        }
        set gate [$driver getInst]
        if {[dict exists $seen [$gate getName]] || [[$gate getMaster] isSequential]} {
          continue
        }
        dict set seen [$gate getName] 1
        foreach {pattern recipe} $recipes {
          if {[string match $pattern [[$gate getMaster] getName]] && [llength [loads_of $net]] <= $trial_max_loads} {
            lappend found [list [lindex $recipe 0] $depth [$inst getName] $gate]
          }
        }
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set frontier $next
    }
  }
  if {[llength $found] == 0} {
    error "eco_trial: no AND2, OR2 or NAND2 with $trial_max_loads loads or fewer in the read data's fan-in"
  }
  set found [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $found]]]
  set apb_gate [lindex $found 0 3]
}
set gate_name [$apb_gate getName]
set gate_master [[$apb_gate getMaster] getName]
set inputs {}
foreach pin {A B} {
  set iterm [$apb_gate findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_trial: $gate_name has no net on $pin"
  }
  lappend inputs [[$iterm getNet] getName]
}
set output [[$apb_gate findITerm Y] getNet]
puts "eco_trial: APB gate $gate_name ($gate_master), inputs [join $inputs], output [$output getName]"
foreach {pattern recipe} $recipes {
  if {[string match $pattern $gate_master]} {
    set inverters [lindex $recipe 1]
  }
}
if {![info exists inverters]} {
  error "eco_trial: $gate_master is no AND2, OR2 or NAND2"
}
lassign [location $apb_gate] x y
set cluster [nearest_cluster $x $y [list NAND2* 1 INV* $inverters]]
set nand [lindex [free_spares $cluster NAND2*] 0]
set spare_inverters [free_spares $cluster INV*]
set output_name [$output getName]
eco_disconnect $gate_name Y
switch -glob $gate_master {
  AND2* {
    eco_make_net eco_apb_nand
    eco_connect $nand A [lindex $inputs 0]
    eco_connect $nand B [lindex $inputs 1]
    eco_connect $nand Y eco_apb_nand
    eco_connect [lindex $spare_inverters 0] A eco_apb_nand
    eco_connect [lindex $spare_inverters 0] Y $output_name
  }
  OR2* {
    eco_make_net eco_apb_a
    eco_make_net eco_apb_b
    eco_connect [lindex $spare_inverters 0] A [lindex $inputs 0]
    eco_connect [lindex $spare_inverters 0] Y eco_apb_a
    eco_connect [lindex $spare_inverters 1] A [lindex $inputs 1]
    eco_connect [lindex $spare_inverters 1] Y eco_apb_b
    eco_connect $nand A eco_apb_a
    eco_connect $nand B eco_apb_b
    eco_connect $nand Y $output_name
  }
  NAND2* {
    eco_connect $nand A [lindex $inputs 0]
    eco_connect $nand B [lindex $inputs 1]
    eco_connect $nand Y $output_name
  }
}

# Open a spare clock gate onto its flops
# The enable moves to the cluster's high tie and the flops clock from the
# gate; their data stays on the ties and their outputs open.
lassign $control_place x y
set cluster [nearest_cluster $x $y {ICG* 1 SDFH* 1}]
set clock_gate [lindex [free_spares $cluster ICG*] 0]
set gated [[[$block findInst $clock_gate] findITerm GCLK] getNet]
if {$gated eq "NULL"} {
  set gated_name [eco_make_net eco_gclk]
  eco_connect $clock_gate GCLK $gated_name
} else {
  set gated_name [$gated getName]
}
eco_connect $clock_gate ENA [[dict get $clusters $cluster hi] getName]
foreach flop [free_spares $cluster SDFH*] {
  set clock [[[$block findInst $flop] findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getName] ne $gated_name} {
    eco_connect $flop CLK $gated_name
  }
}
puts "eco_trial: clock gate $clock_gate opened onto $gated_name"
