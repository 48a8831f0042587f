# Worst setup and hold slack of the flat design, of each partition instance
# and through each partition port, and what the top uses of each budget

source [file join [file dirname [info script]] hierarchy.tcl]

# Partition port groups, by the partition's own port names
set port_groups {
  lookup     {lookup_*}
  backlog    {backlog_*}
  assign     {assign_*}
  credit_out {credit_out*}
  desc       {desc_*}
  dep        {dep_*}
  credit_in  {credit_in*}
  rst_n      {rst_n}
  scan       {scan_* test_mode}
}

# Worst slack and its endpoint among the paths that the options select, or
# "none" where no path is timed
proc worst_path {delay args} {
  set worst {none -}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Arrival or required times of a pin that a path sets, without the
# unset values of a pin under case analysis or off every path
proc timed_values {pin args} {
  set values {}
  foreach property $args {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

# Whole design
foreach {check delay} {setup max hold min} {
  lassign [worst_path $delay] slack endpoint
  puts "WORST $check $slack $endpoint"
}

# Ports of each group, a bus as one port
set first [lindex $partitions 0]
set buses {}
foreach {group patterns} $port_groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $first/$pattern] {
      set port [regsub {\[[0-9]+\]$} [regsub {^.*/} [get_full_name $pin] {}] {}]
      if {![dict exists $buses $port]} {
        dict set buses $port $group
        puts "MEMBER $group $port [get_property $pin direction]"
      }
    }
  }
}

# Instances and their ports
foreach instance $partitions {
  set inside {}
  foreach pin [all_registers -data_pins] {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  foreach {check delay} {setup max hold min} {
    puts "INSIDE $instance $check [lindex [worst_path $delay -to $inside] 0]"
  }

  set pins_of {}
  foreach port [dict keys $buses] {
    set pins [get_pins -quiet $instance/$port]
    if {[llength $pins] == 0} {
      set pins [get_pins -quiet $instance/$port\[*\]]
    }
    dict set pins_of $port $pins
    foreach {check delay} {setup max hold min} {
      set slack none
      if {[llength $pins] > 0} {
        set slack [lindex [worst_path $delay -through $pins] 0]
      }
      puts "PORT $instance $port $check $slack"
    }

    # A port that the top holds by case analysis, or that no cell inside
    # reads, has no path of its own
    set state unread
    foreach pin $pins {
      with_output_to_variable constants {report_constant $pin}
      if {[regexp -line {\s[XZ]$} $constants]} {
        set state timed
      } elseif {$state eq "unread" && [regexp -line {\s[01]$} $constants]} {
        set state held
      }
    }
    if {$state ne "timed"} {
      puts "CONSTANT $instance $port $state"
    }
  }

  # What the top uses of each functional budget
  # The figure is the delay that the partition's own constraints would need
  # to describe this placement, counted from the mean clock arrival at the
  # instance's registers as at_mean_arrival counts it.
  set clock [lindex [get_clocks -quiet {clk scan_clk}] 0]
  set period [get_property $clock period]
  set setup_uncertainty 40
  set hold_uncertainty 8
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [timed_values $pin arrival_max_rise]
    set early [timed_values $pin arrival_min_rise]
    if {[llength $late] > 0 && [llength $early] > 0} {
      lappend latencies [expr {($late + $early) / 2.0}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts "MEAN $instance $mean"

  dict for {port pins} $pins_of {
    set use_max none
    set use_min none
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} {
        set late [timed_values $pin arrival_max_rise arrival_max_fall]
        set early [timed_values $pin arrival_min_rise arrival_min_fall]
        if {[llength $late] > 0} {
          set needed_max [expr {[tcl::mathfunc::max {*}$late] - $mean}]
        }
        if {[llength $early] > 0} {
          set needed_min [expr {[tcl::mathfunc::min {*}$early] - $mean}]
        }
      } else {
        set late [timed_values $pin required_max_rise required_max_fall]
        set early [timed_values $pin required_min_rise required_min_fall]
        if {[llength $late] > 0} {
          set needed_max [expr {$period + $mean - $setup_uncertainty - [tcl::mathfunc::min {*}$late]}]
        }
        if {[llength $early] > 0} {
          set needed_min [expr {$mean + $hold_uncertainty - [tcl::mathfunc::max {*}$early]}]
        }
      }
      if {[llength $late] > 0 && ($use_max eq "none" || $needed_max > $use_max)} {
        set use_max $needed_max
      }
      if {[llength $early] > 0 && ($use_min eq "none" || $needed_min < $use_min)} {
        set use_min $needed_min
      }
    }
    puts "USE $instance $port max $use_max"
    puts "USE $instance $port min $use_min"
  }
}
puts "DONE"
