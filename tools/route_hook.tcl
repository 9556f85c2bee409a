# Routing set-up, then the clock trunk held to M6 and M7 by the router's own
# per-net layer setting (set_net_routing), which the layer range of
# set_routing_layers -clock does not reach: the trunk nets that also clock
# registers count as register clock nets there.

source [file join [file dirname [info script]] .. flow route_setup.tcl]

# The trunk is every net on the way from the core_clk port to the root clock
# gates, the RTL's clock_gate wrappers of the engines, ingress and egress.
set block [ord::get_db_block]
set trunk {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *.u_icg $name]} {
    continue
  }
  if {![regexp {^(g_engine\\?\[\d+\\?\]\.u_engine\.u_root_gate|u_ingress\.u_gate|u_egress\.u_gate)\.u_icg$} $name]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  # Walk up through the buffers to the port
  while {$net ne "NULL" && [lsearch -exact $trunk [$net getName]] < 0} {
    lappend trunk [$net getName]
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach it [$driver getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
        set input [$it getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
}
puts "Routing set-up: [llength $trunk] clock trunk nets held to M6 and M7"
set_net_routing -layers M6-M7 [get_nets $trunk]
