# The flat path that sets the top's use of a budget at a partition port, for
# the diagnosis of a budget that the top uses up. CHECK_PATHS holds items of
# "instance port bound" separated by semicolons, bound max or min. Of a bus,
# the bit whose use is worst is reported.

set session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

foreach item [split $::env(CHECK_PATHS) ";"] {
  lassign $item instance port bound
  set pins [get_pins -quiet $instance/$port]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet $instance/$port\[*\]]
  }
  if {[llength $pins] == 0} {
    error "no pin $instance/$port"
  }
  set mean [instance_mean_arrival $instance]
  set worst_pin ""
  set worst_use none
  foreach pin $pins {
    lassign [pin_use $pin $mean] use_max use_min
    set use [expr {$bound eq "max" ? $use_max : $use_min}]
    if {$use eq "none"} {
      continue
    }
    if {$worst_use eq "none" || ($bound eq "max" && $use > $worst_use) ||
        ($bound eq "min" && $use < $worst_use)} {
      set worst_use $use
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} {
    error "no timed path sets the use of $instance/$port"
  }
  puts [format "PATH %s %s %s %s use %.1f ps" $instance $port $bound \
    [get_full_name $worst_pin] $worst_use]
  report_checks -path_delay $bound -through $worst_pin -format full \
    -fields {input_pins slew capacitance fanout} -digits 1
}
puts "DONE"
