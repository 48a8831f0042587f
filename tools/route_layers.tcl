# The router's own layer range for the nets in ::route_nets
set_net_routing -layers $::route_layers $::route_nets

# Clock nets held
# A script that sets ::route_hold_clocks to 1 keeps every clock net's wires
# where they lie. detailed_route moves sound wires of other nets to make way,
# dont_touch nets too, and stalls on FIXED wires, but it leaves special nets
# alone. The clock nets are therefore special through the detailed route
# only: a trace clears the flag when detailed_route returns, so the database
# is saved as before.
if {[info exists ::route_hold_clocks] && $::route_hold_clocks} {
  set ::route_held_clocks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    if {[lsearch -exact $::route_nets [$net getName]] >= 0} {
      error "clock net [$net getName] is among the nets to be routed again"
    }
    $net setSpecial
    lappend ::route_held_clocks $net
  }
  puts "route_layers: [llength $::route_held_clocks] clock nets held"

  proc ::route_release_clocks {args} {
    trace remove execution detailed_route leave ::route_release_clocks
    foreach net $::route_held_clocks {
      $net clearSpecial
    }
    puts "route_layers: [llength $::route_held_clocks] clock nets released"
  }
  trace add execution detailed_route leave ::route_release_clocks
}
