# Slack at chosen top ports, and clock arrival at the sinks of one clock net
# and at the other registers of its clock

set session_only 1
source [file join [file dirname [info script]] .. checks flat_timing.tcl]

set net_name $::env(COMPARE_NET)
set ports $::env(COMPARE_PORTS)

proc arrival_line {label timing pin} {
  set early [timed_values $pin arrival_min_rise]
  set late [timed_values $pin arrival_max_rise]
  if {[llength $early] == 0 || [llength $late] == 0} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts "$label $timing $early $late [get_full_name $pin]"
}

# Port slack, as the flat check times it
foreach name $ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name in the top"
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts "PORT $name $check none -"
    } else {
      puts "PORT $name $check [get_property $path slack] [get_full_name [get_property $path endpoint]]"
    }
  }
}

if {$net_name ne ""} {
  # Net and sinks
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    error "no net $net_name in the top netlist"
  }
  set drivers {}
  set sinks {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend sinks $pin
    }
  }
  if {[llength $drivers] != 1 || [llength $sinks] == 0} {
    error "$net_name has [llength $drivers] drivers and [llength $sinks] sinks"
  }
  set clock_names {}
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      error "no clock reaches [get_full_name $pin]"
    }
    foreach clock $clocks {
      lappend clock_names [get_name $clock]
    }
  }
  set clock_names [lsort -unique $clock_names]
  if {[llength $clock_names] != 1} {
    error "the sinks of $net_name see the clocks $clock_names, not one clock"
  }
  set clock_name [lindex $clock_names 0]
  set tree {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_name} {
        lappend tree $pin
      }
    }
  }
  puts "NET $net_name [get_full_name [lindex $drivers 0]] $clock_name [llength $sinks] [llength $tree]"

  # Arrivals with the constraints' derates, then without them, as the clock
  # tree check reads insertion and skew
  foreach timing {derated nominal} {
    if {$timing eq "nominal"} {
      unset_timing_derate
    }
    arrival_line DRIVER $timing [lindex $drivers 0]
    foreach pin $sinks {
      arrival_line SINK $timing $pin
    }
    foreach pin $tree {
      arrival_line TREE $timing $pin
    }
  }
}
puts "DONE"
