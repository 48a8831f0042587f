# Use of each backlog_parity budget if the flag gates plane health, before ECO 2

source $::env(FLOW_DIR)/common/setup.tcl

set start_name $::env(ECO_START_NAME)
open_stage $start_name $timing_corners
read_spef $block_dir/$start_name.spef

set max_margin 50
set min_margin 30
# A NOR2 takes the place of the inverter behind each health register, so the
# gate adds only its own delay over the inverter's. The route from the pin
# is timed at the delay per micron of the flag's present route.
set gate_extra 10.0

set out [open $::env(ESTIMATE_OUT) w]
proc note {text} {
  global out
  puts $text
  puts $out $text
}

# Start figures
set channel [open $::env(ECO_PINS)]
set header {}
set start {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    continue
  }
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  if {[dict get $row pin] eq "backlog_parity"} {
    dict set start [dict get $row instance] $row
  }
}
close $channel
if {[dict size $start] != 4} {
  error "$::env(ECO_PINS) holds [dict size $start] backlog_parity rows, not 4"
}

proc centre {inst_name {term_name {}}} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$term_name eq ""} {
    set box [$inst getBBox]
  } else {
    set box [[$inst findITerm $term_name] getBBox]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc worst_path {args} {
  return [lindex [find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack] 0]
}

proc point_arrival {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  error "$pin_name is not on the path"
}

note [format "%-9s %8s %8s %9s %8s %10s %10s %10s %12s %12s" instance start_use slack wire_ps \
  route_um endpoint slack_new use_gate use_register min_register]

dict for {instance row} $start {
  set use_start [dict get $row use_max_func_ps]
  set budget_max [dict get $row budget_max_func_ps]
  set pin_name $instance/backlog_parity
  set pin [get_pins $pin_name]
  set plane [string index $instance end]

  # Present worst path through the pin, and the delay per micron of its
  # route up to the first cell that is not a buffer
  set path [worst_path -through $pin]
  set slack_start [get_property $path slack]
  set pin_arrival [point_arrival $path $pin_name]
  set route_end {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $point_pin]
    if {[get_property $cell is_hierarchical] || [string match "BUF*" [get_property $cell ref_name]]} {
      continue
    }
    set route_end [list [get_full_name $cell] [get_property $point arrival]]
    break
  }
  lassign $route_end route_cell route_arrival
  set route_length [distance [centre $instance backlog_parity] [centre $route_cell]]
  set delay_per_um [expr {($route_arrival - $pin_arrival) / $route_length}]

  # Health register of the plane and its inverter, where the gate would go
  set register "u_register_block.plane_health\[$plane\]\$_DFFE_PP_"
  set qn [get_pins $register/QN]
  set gate_place {}
  foreach load [get_pins -of_objects [get_nets -of_objects $qn] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[string match "INV*" [get_property $cell ref_name]]} {
      set gate_place [get_full_name $cell]
    }
  }
  if {$gate_place eq ""} {
    error "no inverter behind $register"
  }
  set wire_length [distance [centre $instance backlog_parity] [centre $gate_place]]
  set wire [expr {$wire_length * $delay_per_um}]

  # Core endpoints of the health register, each through its inverter
  set worst_new none
  set worst_end none
  foreach health_path [find_timing_paths -path_delay max -through $qn -through [get_pins $gate_place/Y] \
                         -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [get_property $health_path endpoint_clock]] ne "clk"} {
      continue
    }
    set qn_arrival [point_arrival $health_path [get_full_name $qn]]
    set shift [expr {$pin_arrival + $wire + $gate_extra - $qn_arrival}]
    set slack_new [expr {[get_property $health_path slack] - $shift}]
    if {$worst_new eq "none" || $slack_new < $worst_new} {
      set worst_new $slack_new
      set worst_end [get_full_name [get_property $health_path endpoint]]
    }
  }
  if {$worst_new eq "none"} {
    error "no core endpoint behind $register"
  }
  set use_gate [expr {$use_start + max(0.0, $slack_start - $worst_new)}]

  # A register beside the health register, timed by the health register's
  # own setup and hold at its data pin, with the route at each corner's
  # delay per micron
  set register_d [get_pins $register/D]
  set setup_path [worst_path -to $register_d]
  set setup_required [expr {[get_property $setup_path arrival] + [get_property $setup_path slack]}]
  set register_setup [expr {$setup_required - $pin_arrival - $wire}]
  set use_register [expr {$use_start + max(0.0, $slack_start - $register_setup)}]

  set early [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -sort_by_slack] 0]
  set hold_start [get_property $early slack]
  set early_arrival [point_arrival $early $pin_name]
  set early_end {}
  foreach point [get_property $early points] {
    set point_pin [get_property $point pin]
    set cell [get_cells -of_objects $point_pin]
    if {[get_property $point_pin direction] ne "input" || [get_property $cell is_hierarchical]
        || [string match "BUF*" [get_property $cell ref_name]]} {
      continue
    }
    set early_end [list [get_full_name $cell] [get_property $point arrival]]
    break
  }
  set early_per_um [expr {([lindex $early_end 1] - $early_arrival) \
                          / [distance [centre $instance backlog_parity] [centre [lindex $early_end 0]]]}]
  set hold_path [lindex [find_timing_paths -path_delay min -to $register_d -group_path_count 1 -sort_by_slack] 0]
  set hold_required [expr {[get_property $hold_path arrival] - [get_property $hold_path slack]}]
  set register_hold [expr {$early_arrival + $wire_length * $early_per_um - $hold_required}]
  set use_min_start [dict get $row use_min_func_ps]
  set use_min_register [expr {$use_min_start + min(0.0, $register_hold - $hold_start)}]

  note [format "%-9s %8.1f %8.1f %9.1f %8.1f %10s %10.1f %10.1f %12.1f %12.1f" $instance $use_start \
    $slack_start $wire $wire_length [lindex [split $worst_end /] 0] $worst_new $use_gate $use_register \
    $use_min_register]
  dict set start $instance use_gate $use_gate
  dict set start $instance use_register $use_register
  dict set start $instance use_min_register $use_min_register
  dict set start $instance limit [expr {$budget_max - $max_margin}]
}

set over 0
dict for {instance row} $start {
  set limit [dict get $row limit]
  set use_gate [dict get $row use_gate]
  if {$use_gate > $limit} {
    incr over
    note [format "%s: a gate would use %.1f ps of %d ps, over the %.0f ps that the margin leaves" \
      $instance $use_gate [dict get $row budget_max_func_ps] $limit]
  }
}
note "Instances over the margin with a gate: $over of 4"
set over 0
dict for {instance row} $start {
  if {[dict get $row use_register] > [dict get $row limit]
      || [dict get $row use_min_register] < [dict get $row budget_min_func_ps] + $min_margin} {
    incr over
    note [format "%s: a register would use %.1f / %.1f ps, outside the margins" $instance \
      [dict get $row use_min_register] [dict get $row use_register]]
  }
}
note "Instances outside the margins with a register: $over of 4"
close $out
