# Worst setup and hold slack of the flat design, of each partition instance
# and through each partition port group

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

# Whole design
foreach {check delay} {setup max hold min} {
  lassign [worst_path $delay] slack endpoint
  puts "WORST $check $slack $endpoint"
}

# Group members
set first [lindex $partitions 0]
foreach {group patterns} $port_groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $first/$pattern] {
      set port [regsub {\[[0-9]+\]$} [regsub {^.*/} [get_full_name $pin] {}] {}]
      puts "MEMBER $group $port [get_property $pin direction]"
    }
  }
}

# Instances and their port groups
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

  foreach {group patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    foreach {check delay} {setup max hold min} {
      set slack none
      if {[llength $pins] > 0} {
        set slack [lindex [worst_path $delay -through $pins] 0]
      }
      puts "PORT $instance $group $check $slack"
    }
  }
}
puts "DONE"
