# Scan flop swap

# Gather the flops and their scan twins
# The kit's scan flops carry two more pins than the plain ones, which
# swapMaster refuses, so each flop is made anew and its nets moved over.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
set excluded 0
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QN?x(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set keep 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr excluded
    continue
  }
  lappend flops [list $inst SDF${edge}x${drive}_$suffix INVx2_$suffix]
}
puts "Scan swap: [llength $flops] flops, $excluded left out"

# Swap each flop
# A flop with a true Q output gets an inverter behind the twin's QN.
set inverters 0
foreach pair $flops {
  lassign $pair inst twin inverter_master
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] "${name}_qinv"]
      set inverted [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $inverted
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
      incr inverters
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
}
puts "Scan swap: done, $inverters inverters added"

# Open every clock gate in shift
# Synthesis ties the test pin of the gates that it infers to 0, which would
# stop the flops behind them while the chains shift.
set opened 0
set removed 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_en} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_en
  incr opened

  if {$tie_net ne "NULL"} {
    lappend tie_nets $tie_net
  }
}

# Remove the tie cells that fed those pins alone
foreach tie_net [lsort -unique $tie_nets] {
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    incr removed
  }
}
puts "Scan swap: $opened clock gates opened by scan_en, $removed tie cells removed"

# Read the constraints again, because the exceptions on the crossings named
# pins of flops that the swap has just replaced, and were dropped with them.
source $::env(PNR_SDC_FILE)
puts "Scan swap: constraints read again"
