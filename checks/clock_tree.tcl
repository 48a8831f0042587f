# Clock arrival at every register and macro clock pin of both levels

source [file join [file dirname [info script]] hierarchy.tcl]

# Insertion delay and skew are read without the OCV derates of the
# constraints, which belong to the timing checks and not to the tree
unset_timing_derate

# Sinks
# A macro's write clock is no register clock to the timer, so the macro
# clock pins are added by hand.
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}

foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts "SINK none - [get_full_name $pin]"
    continue
  }
  foreach clock $clocks {
    puts "SINK [get_name $clock] [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }
}
puts "SINKS [llength $sinks]"
