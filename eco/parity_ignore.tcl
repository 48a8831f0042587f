# ECO 3 of the 900 MHz top: the parity ignore field, built from spare cells in metal only

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl

set start_name $::env(ECO_START_NAME)
set eco_name $::env(ECO_NAME)
set estimate_only [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "1"}]
set eco_report $::env(ECO_REPORT)

# The layout stages time the partitions by budget models. The ECO is judged
# against the partition's own views, as sign-off judges it.
set macro_libs [string map [list $budget_model_dir/plane_slice_%.lib $partition_dir/plane_slice_%.lib] $macro_libs]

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
set dbu [$block getDefUnits]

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
  error "the gate plan $::env(ECO_PLAN) holds no gate"
}

# Start state
# Every planned spare must be in the layout, of its planned master, with its
# inputs on its cluster's tie net, so that the plan matches this database.
set instance_count [llength [$block getInsts]]
set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach row $plan {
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

proc report_path {pin delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pin] -corner $corner \
                      -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    note [format "  %-34s %-3s %s no path" $pin $delay $corner]
    return
  }
  note [format "  %-34s %-3s %s slack %7.1f ps to %s" $pin $delay $corner [get_property $path slack] \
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

# Pins whose paths the ECO changes: the tapped nets' drivers and the loads
# that move to new gates
set tapped {}
set moved_pins {}
foreach row $plan {
  foreach connection [dict get $row inputs] {
    set net_name [lindex [split $connection =] 1]
    if {![string match eco3_* $net_name] && [lsearch -exact $tapped $net_name] < 0} {
      lappend tapped $net_name
    }
  }
  foreach load [dict get $row moved_loads] {
    lappend moved_pins $load
  }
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
report_paths "Paths through the tapped nets and the moved loads before" [concat $tapped_drivers $moved_pins]

# The change is routed on M2 to M5, so that the M6 and M7 masks and their
# vias stay as they are. No net of the plan is longer than about 80 um. The
# detailed router keeps the whole stack, since it routes anew every net with
# wire above its top layer, and a hook of the router's own holds the
# touched nets to M5.
set eco_top_routing_layer M5
set_routing_layers -signal $min_routing_layer-$eco_top_routing_layer
# The global router follows the edits from here, so that it routes every
# net whose pins change.
global_route -start_incremental

# New nets, then every connection of the plan
set touched {}
set created {}
foreach row $plan {
  set name [dict get $row output]
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
    lappend created $name
  }
}
foreach row $plan {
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
  set output_net [$block findNet [dict get $row output]]
  set output_pin [expr {[dict get $row function] eq "SDFH" ? "QN" : "Y"}]
  set iterm [$spare findITerm $output_pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $output_net
  } elseif {[[$iterm getNet] getName] ne [$output_net getName]} {
    error "[dict get $row spare]/$output_pin drives [[$iterm getNet] getName], not [$output_net getName]"
  }
  lappend touched [$output_net getName]
  $spare setDoNotTouch $kept
  $tie_net setDoNotTouch $tie_kept
  foreach load [dict get $row moved_loads] {
    set slash [string last / $load]
    set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "moved load $load is not in the layout"
    }
    set iterm [$inst findITerm [string range $load [expr {$slash + 1}] end]]
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $output_net
  }
  note [format "%-18s %-6s on %-26s %s -> %s%s" [dict get $row gate] [dict get $row function] \
    [dict get $row spare] [dict get $row inputs] [$output_net getName] \
    [expr {[dict get $row moved_loads] eq "" ? "" : " (takes [dict get $row moved_loads])"}]]
}

# Metal only
# No cell may have been added, removed, moved, resized or turned.
if {[llength [$block getInsts]] != $instance_count} {
  error "the edits changed the number of cells"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $placement_before [$inst getName]]} {
    error "the edits changed [$inst getName]"
  }
}

# Tie nets whose spares are all used keep their tie cell, with no load
set touched [lsort -unique $touched]
foreach net_name $touched {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "Routing [llength $touched] touched nets again, [llength $created] of them new: [join $touched { }]"
if {[info exists ::env(ROUTE_LAYERS_HOOK)] && $::env(ROUTE_LAYERS_HOOK) ne ""} {
  set ::route_nets $touched
  set ::route_layers $min_routing_layer-$eco_top_routing_layer
  source $::env(ROUTE_LAYERS_HOOK)
}

global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt

# Layers of the global routes
set guide_layers {}
foreach net_name $touched {
  foreach guide [[$block findNet $net_name] getGuides] {
    dict incr guide_layers [[$guide getLayer] getName]
  }
}
note "Global routes of the touched nets, guides by layer: $guide_layers"

if {$estimate_only} {
  estimate_parasitics -global_routing
  set new_pins {}
  foreach row $plan {
    lappend new_pins "[dict get $row spare]/[expr {[dict get $row function] eq "SDFH" ? "QN" : "Y"}]"
  }
  report_paths "Paths through the new gates, from global routes" $new_pins
  report_paths "Paths through the tapped nets and the moved loads, from global routes" \
    [concat $tapped_drivers $moved_pins]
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
set new_pins {}
foreach row $plan {
  lappend new_pins "[dict get $row spare]/[expr {[dict get $row function] eq "SDFH" ? "QN" : "Y"}]"
}
report_paths "Paths through the new gates, extracted" $new_pins
report_paths "Paths through the tapped nets and the moved loads, extracted" [concat $tapped_drivers $moved_pins]

# Used spares, for the floorplan check
set target [open $::env(SPARE_RECORD_OUT) w]
puts $target "# spare gate"
foreach row $plan {
  puts $target [list [dict get $row spare] [dict get $row gate]]
}
close $target
close $report
report_stage 9_$eco_name
