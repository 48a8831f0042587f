# Every endpoint within the window of its check, with its worst path, and
# the worst path through each partition port group

set window $::env(ESTIMATE_WINDOW)

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# One line for the path end, then one for each pin along it with its
# arrival, so that stages, Vt and wire delay can be counted afterwards
proc list_path {tag check path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts [format "%s %s %.1f %s %s %s %s %s %s" $tag $check [get_property $path slack] \
    [get_full_name $start] [clock_name [get_property $path startpoint_clock]] [pin_cell $start] \
    [get_full_name $end] [clock_name [get_property $path endpoint_clock]] [pin_cell $end]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set direction [expr {[get_property $pin is_port] ? "port" : [get_property $pin direction]}]
    puts [format "POINT %s %s %s %.1f" [get_full_name $pin] [pin_cell $pin] $direction \
      [get_property $point arrival]]
  }
}

# Endpoints
foreach {check delay} {setup max hold min} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -slack_max $window -endpoint_path_count 1 \
                  -group_path_count 100000 -sort_by_slack] {
    list_path END $check $path
    incr count
  }
  puts "COUNT $check $count"
}

# Port groups, a bus as one group of pins. GROUP lines name the pins, and
# each endpoint that a group's pins reach within the window is listed with
# its worst path through them.
foreach {group pins} $port_pins {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $pins -slack_max $window \
                 -endpoint_path_count 1 -group_path_count 100000 -sort_by_slack]
    foreach path $paths {
      list_path "THROUGH $group" $check $path
    }
    set worst [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 \
                         -sort_by_slack] 0]
    if {$worst eq ""} {
      puts "GROUPWORST $group $check none"
    } else {
      puts [format "GROUPWORST %s %s %.1f %s" $group $check [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
}
puts "DONE"
