# Clock tree set-up

# Estimate clock wires on M5, where the tree runs below the trunk
set_wire_rc -clock -layer M5

# Gather the root clock gates at the die centre
# The root gates are the RTL's clock_gate wrappers on core_clk, one for each
# engine and one each for ingress and egress. Gates that synthesis added for
# register enables, and those of the configuration crossing, stay beside their
# registers. The centre falls between two
# macro columns, so legalization moves the gates onto the nearest free rows.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root_gates 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^(g_engine\\?\[\d+\\?\]\.u_engine\.u_root_gate|u_ingress\.u_gate|u_egress\.u_gate)\.u_icg$} [$inst getName]]} {
    $inst setLocation $centre_x $centre_y
    incr root_gates
  }
}
detailed_placement
puts "Clock set-up: $root_gates root clock gates at the die centre"

# Take the SRAM clock pins off until the register tree stands
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "Clock set-up: [llength $::sram_clock_pins] SRAM clock pins held back"
