# Worst setup and hold slack of the flat design, of each partition instance
# and through each partition port, and what the top uses of each budget

source [file join [file dirname [info script]] hierarchy.tcl]

# Scan enable in shift
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so the case moves from the scan_en port to the loads at the ends of its
# buffer tree other than the clock gates, and the port is cut to keep
# scan_en as untimed as before.
set scan_enable [get_ports -quiet scan_en]
set case_constants {}
if {$::env(CHECK_MODE) eq "shift" && [llength $scan_enable] == 1 &&
    [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
  # Partition pins as the case left them, for the port groups below
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      with_output_to_variable constants {report_constant $pin}
      dict set case_constants [get_full_name $pin] $constants
    }
  }

  set held {}
  set free {}
  foreach pin [get_fanout -from $scan_enable -flat -trace_arcs all] {
    if {[get_full_name $pin] eq [get_full_name $scan_enable] ||
        [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set value [sta::pin_sim_logic_value $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || $value eq "X"} {
      continue
    }
    if {[get_property $cell is_clock_gate]} {
      lappend free $pin
    } else {
      dict lappend held $value $pin
    }
  }
  unset_case_analysis $scan_enable
  dict for {value pins} $held {
    set_case_analysis $value $pins
  }
  set_disable_timing $scan_enable
  puts "SCAN_ENABLE [llength [concat {*}[dict values $held]]] [llength $free]"
}

# The path report needs the session alone
if {[info exists session_only]} {
  return
}

# Registers without a clock
# Every register clock pin must see a rising edge of some clock, early and
# late. A pin that none reaches would drop out of every mean and slack below.
set clocked 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0 &&
      [llength [timed_values $pin arrival_max_rise]] > 0 &&
      [llength [timed_values $pin arrival_min_rise]] > 0} {
    incr clocked
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
puts "CLOCKS $clocked [llength $unclocked]"
foreach pin $unclocked {
  puts "UNCLOCKED $pin"
}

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
      if {[dict exists $case_constants [get_full_name $pin]]} {
        set constants [dict get $case_constants [get_full_name $pin]]
      } else {
        with_output_to_variable constants {report_constant $pin}
      }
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

  # What the top uses of each budget
  set mean [instance_mean_arrival $instance]
  puts "MEAN $instance $mean"
  dict for {port pins} $pins_of {
    set use_max none
    set use_min none
    foreach pin $pins {
      lassign [pin_use $pin $mean] needed_max needed_min
      puts "BIT $instance $port [regsub {^.*/} [get_full_name $pin] {}] $needed_max $needed_min"
      if {$needed_max ne "none" && ($use_max eq "none" || $needed_max > $use_max)} {
        set use_max $needed_max
      }
      if {$needed_min ne "none" && ($use_min eq "none" || $needed_min < $use_min)} {
        set use_min $needed_min
      }
    }
    puts "USE $instance $port max $use_max"
    puts "USE $instance $port min $use_min"
  }
}
puts "DONE"
