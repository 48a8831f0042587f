# Clock arrival at every register and macro clock pin of both levels

source [file join [file dirname [info script]] hierarchy.tcl]

# Insertion delay and skew are read without the OCV derates of the
# constraints, which belong to the timing checks and not to the tree
unset_timing_derate

# Sinks
# A macro's write clock is no register clock to the timer, so the macro
# clock pins are added by hand.
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin register
}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      lappend sinks $pin macro
    }
  }
}

# Sinks behind clock gates
# Only clock pins are kept from each gate's fanout, so the data paths that
# the trace also walks add nothing. Twelve levels take in any tree below a
# gate.
foreach {pin kind} $sinks {
  dict set gate_of [get_full_name $pin] -
}
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"]
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  foreach pin [get_fanout -from $output -flat -levels 12 -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $gate_of $name]} {
      dict set gate_of $name [get_full_name $gate]
    }
  }
}
puts "GATES [llength $gates]"

# One line for each clock at a sink, with its late and early arrival, or
# "-" where no path sets one
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set gate [dict get $gate_of $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts "SINK none - - $kind $gate $name"
    continue
  }
  set late [timed_values $pin arrival_max_rise]
  set early [timed_values $pin arrival_min_rise]
  if {[llength $late] == 0} {
    set late -
  }
  if {[llength $early] == 0} {
    set early -
  }
  foreach clock $clocks {
    puts "SINK [get_name $clock] $late $early $kind $gate $name"
  }
}
puts "SINKS [expr {[llength $sinks] / 2}]"
