# Gated groups against the free registers: the mean late arrival of each
# gate's registers against that of the free registers, which must stay
# within the balance

proc clock_gate_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

estimate_parasitics -placement
set free_total 0.0
set free_count 0
set groups {}
foreach inst [$block_db getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set gate [clock_gate_of $inst]
  if {$gate eq ""} {
    set free_total [expr {$free_total + $arrival}]
    incr free_count
  } else {
    dict lappend groups [$gate getName] $arrival
  }
}
set free_mean [expr {$free_total / $free_count}]
set offsets {}
dict for {gate arrivals} $groups {
  lappend offsets [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $free_mean}]
}
set offsets [lsort -real $offsets]
puts [format "Clock gates %d, free registers %d at %.1f ps; gated groups from %+.1f to %+.1f ps of them, median %+.1f ps" \
  [dict size $groups] $free_count $free_mean [lindex $offsets 0] [lindex $offsets end] \
  [lindex $offsets [expr {[llength $offsets] / 2}]]]
if {max(-[lindex $offsets 0], [lindex $offsets end]) > $gated_balance_ps} {
  error "a gated group lies more than $gated_balance_ps ps from the free registers' mean"
}
