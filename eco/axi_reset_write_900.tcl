# Gate plan on the 900 MHz top: spare cells connected in metal only (ECO 4 and ECO 5)

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl

set start_name $::env(ECO_START_NAME)
set eco_name $::env(ECO_NAME)
set estimate_only [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "1"}]
set eco_report $::env(ECO_REPORT)

# Release 1.5 holds the low-power partition in ECO 3's top. Its abstract is
# the grade partition's, line for line, so the database's masters stand, and
# the paths are timed with the low-power partition's own views.
set macro_libs [string map [list $budget_model_dir/plane_slice_%.lib $::env(ECO_PARTITION_VIEWS)/plane_slice_%.lib] \
  $macro_libs]

open_stage $start_name $timing_corners
read_spef $block_dir/$start_name.spef

set report [open $eco_report w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

set block [ord::get_db_block]

# Gate plan
set plan {}
set channel [open $::env(ECO_PLAN)]
set header {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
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
  lappend plan $row
}
close $channel
if {[llength $plan] == 0} {
  error "the gate plan $::env(ECO_PLAN) holds no row"
}
set gate_rows {}
foreach row $plan {
  if {[dict get $row spare] ne ""} {
    lappend gate_rows $row
  }
}

# Start state
# Every planned spare is in the layout, of its planned master, with its
# inputs on its cluster's tie net, and every moved load is where the plan
# found it.
set instance_count [llength [$block getInsts]]
set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach row $gate_rows {
  set spare [$block findInst [dict get $row spare]]
  if {$spare eq "NULL"} {
    error "spare [dict get $row spare] is not in the layout"
  }
  if {[[$spare getMaster] getName] ne [dict get $row master]} {
    error "spare [dict get $row spare] is [[$spare getMaster] getName], the plan has [dict get $row master]"
  }
  foreach connection [dict get $row inputs] {
    set pin [lindex [split $connection =] 0]
    set net [[$spare findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $row tie_net]} {
      error "[dict get $row spare]/$pin is not on its tie net [dict get $row tie_net]"
    }
  }
}

proc load_iterm {load} {
  set slash [string last / $load]
  set inst [[ord::get_db_block] findInst [string range $load 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "moved load $load is not in the layout"
  }
  set iterm [$inst findITerm [string range $load [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "moved load $load is not connected"
  }
  return $iterm
}

proc report_path {pin delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pin] -corner $corner \
                      -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    note [format "  %-30s %-3s %s no path" $pin $delay $corner]
    return
  }
  note [format "  %-30s %-3s %s slack %7.1f ps to %s" $pin $delay $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

proc report_paths {title pins} {
  note $title
  foreach pin $pins {
    foreach corner {SS FF} {
      foreach delay {max min} {
        report_path $pin $delay $corner
      }
    }
  }
}

# The axi_phase port and the reach table's write enable pin
proc report_port {title} {
  note $title
  foreach corner {SS FF} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -to [get_ports axi_phase] -corner $corner \
                          -group_path_count 1] 0]
      if {$path ne ""} {
        note [format "  %-30s %-3s %s slack %7.1f ps" "axi_phase (port)" $delay $corner [get_property $path slack]]
      }
    }
  }
}

# Pins whose paths the ECO changes: the drivers of the tapped nets and the
# moved loads
set tapped {}
set moved_pins {}
foreach row $plan {
  foreach connection [dict get $row inputs] {
    set net_name [lindex [split $connection =] 1]
    if {$net_name ni [lmap gate_row $gate_rows {dict get $gate_row output}] && $net_name ni $tapped} {
      lappend tapped $net_name
    }
  }
  if {[dict get $row function] eq "NET" && [dict get $row output] ni $tapped} {
    lappend tapped [dict get $row output]
  }
  lappend moved_pins {*}[dict get $row moved_loads]
}
set tapped_drivers {}
foreach net_name $tapped {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "tapped net $net_name is not in the layout"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend tapped_drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
}
set watched [concat $tapped_drivers $moved_pins]
report_paths "Paths through the tapped nets and the moved loads before" $watched
report_port "The axi_phase port before"

# The change is routed on M2 to M5, as ECO 3's was, so that the M6 and M7
# masks and their vias stay as they are
set eco_top_routing_layer M5
set_routing_layers -signal $min_routing_layer-$eco_top_routing_layer
global_route -start_incremental

# New nets, then every connection of the plan
set touched {}
set created {}
foreach row $gate_rows {
  set name [dict get $row output]
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
    lappend created $name
  }
}
foreach row $plan {
  set output_net [$block findNet [dict get $row output]]
  if {$output_net eq "NULL"} {
    error "net [dict get $row output] of [dict get $row gate] is not in the layout"
  }
  lappend touched [$output_net getName]
  if {[dict get $row spare] ne ""} {
    set spare [$block findInst [dict get $row spare]]
    set kept [$spare isDoNotTouch]
    set tie_net [$block findNet [dict get $row tie_net]]
    set tie_kept [$tie_net isDoNotTouch]
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    lappend touched [dict get $row tie_net]
    foreach connection [dict get $row inputs] {
      lassign [split $connection =] pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "net $net_name of [dict get $row spare]/$pin is not in the layout"
      }
      set iterm [$spare findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      lappend touched $net_name
    }
    set iterm [$spare findITerm Y]
    if {[$iterm getNet] ne "NULL"} {
      error "[dict get $row spare]/Y already drives [[$iterm getNet] getName]"
    }
    $iterm connect $output_net
    $spare setDoNotTouch $kept
    $tie_net setDoNotTouch $tie_kept
  }
  foreach load [dict get $row moved_loads] {
    set iterm [load_iterm $load]
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $output_net
  }
  note [format "%-14s %-5s on %-22s %s -> %s (takes %s)" [dict get $row gate] [dict get $row function] \
    [expr {[dict get $row spare] eq "" ? "-" : [dict get $row spare]}] [dict get $row inputs] \
    [$output_net getName] [dict get $row moved_loads]]
}

# Metal only: no cell added, removed, moved, resized or turned
if {[llength [$block getInsts]] != $instance_count} {
  error "the edits changed the number of cells"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $placement_before [$inst getName]]} {
    error "the edits changed [$inst getName]"
  }
}

set touched [lsort -unique $touched]
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[$net getSigType] eq "CLOCK"} {
    error "the plan touches the clock net $net_name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "Routing [llength $touched] touched nets again, [llength $created] of them new: [join $touched { }]"

# Clock wires stay where they lie (eco/README.rst)
set ::route_nets $touched
set ::route_layers $min_routing_layer-$eco_top_routing_layer
set ::route_hold_clocks 1
source $::env(ROUTE_LAYERS_HOOK)

global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt

set guide_layers {}
foreach net_name $touched {
  foreach guide [[$block findNet $net_name] getGuides] {
    dict incr guide_layers [[$guide getLayer] getName]
  }
}
note "Global routes of the touched nets, guides by layer: $guide_layers"

set new_pins [lmap row $gate_rows {expr {"[dict get $row spare]/Y"}}]
if {$estimate_only} {
  estimate_parasitics -global_routing
  report_paths "Paths through the new gates, from global routes" $new_pins
  report_paths "Paths through the tapped nets and the moved loads, from global routes" $watched
  report_port "The axi_phase port, from global routes"
  close $report
  exit
}

detailed_route -output_drc $report_dir/${eco_name}_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1
if {[check_router_violations $report_dir/${eco_name}_route_drc.rpt] > 0} {
  error "the router left violations on the ECO's nets"
}

save_stage $eco_name
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/$eco_name.spef
read_spef $block_dir/$eco_name.spef
report_paths "Paths through the new gates, extracted" $new_pins
report_paths "Paths through the tapped nets and the moved loads, extracted" $watched
report_port "The axi_phase port, extracted"

# Used spares, the earlier ECOs' and this one's, for the floorplan check
set target [open $::env(SPARE_RECORD_OUT) w]
set channel [open $::env(SPARE_RECORD_IN)]
puts -nonewline $target [read $channel]
close $channel
foreach row $gate_rows {
  puts $target [list [dict get $row spare] [dict get $row gate]]
}
close $target
close $report
report_stage 9_$eco_name
