# Gate plan on the 800 MHz top: new cells on filler sites and moved load pins (ECO 4 and ECO 5)

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source [file join [file dirname [info script]] placement.tcl]

set start_name $::env(ECO_START_NAME)
set eco_name $::env(ECO_NAME)
set estimate_only [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "1"}]
set report_only [expr {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY) eq "1"}]
set eco_report $::env(ECO_REPORT)
set mode $::env(ECO_MODE)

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
set added_rows [lmap row $plan {expr {[dict get $row edit] eq "add" ? $row : [continue]}}]
set moved_rows [lmap row $plan {expr {[dict get $row edit] eq "move" ? $row : [continue]}}]
if {[llength $added_rows] == 0 || [llength $moved_rows] == 0} {
  error "the gate plan $::env(ECO_PLAN) adds or moves nothing"
}
set new_nets {}
foreach row $added_rows {
  foreach connection [dict get $row new_net] {
    lappend new_nets [lindex [split $connection =] end]
  }
}

proc report_path {pin delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pin] -corner $corner \
                      -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    note [format "  %-28s %-3s %s no path" $pin $delay $corner]
    return
  }
  note [format "  %-28s %-3s %s slack %7.1f ps from %s to %s" $pin $delay $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_paths {title pins} {
  global mode
  note "$title ($mode mode)"
  foreach pin $pins {
    foreach corner {SS FF} {
      foreach delay {max min} {
        report_path $pin $delay $corner
      }
    }
  }
  foreach corner {SS FF} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -to [get_ports axi_phase] -corner $corner \
                          -group_path_count 1] 0]
      if {$path ne ""} {
        note [format "  %-28s %-3s %s slack %7.1f ps" "port axi_phase" $delay $corner [get_property $path slack]]
      }
    }
  }
}

# Pins whose paths change: the moved pins and the drivers of every net
# that gains or loses a load
proc driver_pin {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
set changed_pins {}
foreach row $moved_rows {
  lappend changed_pins "[dict get $row cell]/[dict get $row pin]"
}
set tapped_pins {}
foreach row $plan {
  set nets [list [dict get $row old_net]]
  foreach connection [dict get $row new_net] {
    lappend nets [lindex [split $connection =] end]
  }
  foreach net_name $nets {
    set pin [driver_pin $net_name]
    if {$pin ne "" && [lsearch -exact $tapped_pins $pin] < 0} {
      lappend tapped_pins $pin
    }
  }
}
set new_pins {}
foreach row $added_rows {
  lappend new_pins "[dict get $row cell]/Y"
}

# Routed figures of the ECO's own database in one mode
if {$report_only} {
  report_paths "Paths through the new cells, extracted" $new_pins
  report_paths "Paths through the moved pins and the tapped drivers, extracted" [concat $changed_pins $tapped_pins]
  close $report
  exit
}

# Start state
# Every moved pin must sit on its planned net, and every planned filler must
# be a filler inside the new cell's outline, so that the plan fits this
# database.
foreach row $moved_rows {
  set inst [$block findInst [dict get $row cell]]
  if {$inst eq "NULL"} {
    error "[dict get $row cell] is not in the layout"
  }
  set net [[$inst findITerm [dict get $row pin]] getNet]
  if {$net eq "NULL" || [$net getName] ne [dict get $row old_net]} {
    error "[dict get $row cell]/[dict get $row pin] is not on [dict get $row old_net]"
  }
  if {[$block findNet [dict get $row new_net]] eq "NULL" && [dict get $row new_net] ni $new_nets} {
    error "net [dict get $row new_net] is not in the layout"
  }
}
foreach row $added_rows {
  set master [[ord::get_db] findMaster [dict get $row master]]
  set x [expr {round([dict get $row x_um] * $dbu)}]
  set y [expr {round([dict get $row y_um] * $dbu)}]
  set x_end [expr {$x + [$master getWidth]}]
  set covered 0
  foreach name [dict get $row fillers] {
    set filler [$block findInst $name]
    if {$filler eq "NULL" || ![[$filler getMaster] isFiller]} {
      error "[dict get $row cell]: $name is not a filler of the layout"
    }
    set box [$filler getBBox]
    if {[$box yMin] != $y || [$box xMin] < $x || [$box xMax] > $x_end} {
      error "[dict get $row cell]: $name lies outside the planned sites"
    }
    incr covered [expr {[$box xMax] - [$box xMin]}]
  }
  if {$covered != [$master getWidth]} {
    error "[dict get $row cell]: the planned fillers cover [expr {double($covered) / $dbu}] um, the cell needs [expr {double([$master getWidth]) / $dbu}]"
  }
}
set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

report_paths "Paths through the moved pins and the tapped drivers before" [concat $changed_pins $tapped_pins]

# The change is routed on M2 to M5, so that the M6 and M7 masks stay as
# they are. Every planned net is shorter than 10 um.
set eco_top_routing_layer M5
set_routing_layers -signal $min_routing_layer-$eco_top_routing_layer
global_route -start_incremental

# New cells on the planned fillers' sites
set touched {}
set added {}
set removed {}
foreach row $added_rows {
  foreach name [dict get $row fillers] {
    lappend removed $name
    odb::dbInst_destroy [$block findInst $name]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $row master]] [dict get $row cell]]
  set x [expr {round([dict get $row x_um] * $dbu)}]
  set y [expr {round([dict get $row y_um] * $dbu)}]
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach connection [dict get $row new_net] {
    lassign [split $connection =] pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    lappend touched $net_name
  }
  lappend added [dict get $row cell]
  note [format "%-18s %-20s at (%.3f, %.3f) um %s on %s, in place of %s" [dict get $row cell] \
    [dict get $row master] [dict get $row x_um] [dict get $row y_um] [$inst getOrient] \
    [dict get $row new_net] [dict get $row fillers]]
}

# Load pins onto their new nets
foreach row $moved_rows {
  set iterm [[$block findInst [dict get $row cell]] findITerm [dict get $row pin]]
  $iterm disconnect
  $iterm connect [$block findNet [dict get $row new_net]]
  lappend touched [dict get $row old_net] [dict get $row new_net]
  note [format "%-18s %-4s %s -> %s" [dict get $row cell] [dict get $row pin] [dict get $row old_net] \
    [dict get $row new_net]]
}
global_connect

# No start cell may have moved, turned or changed master, and only the
# planned fillers may have gone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    if {[lsearch -exact $added $name] < 0} {
      error "the edits added $name, which the plan does not hold"
    }
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $placement_before $name]} {
    error "the edits changed $name"
  }
}
set gone [expr {[dict size $placement_before] + [llength $added] - [llength [$block getInsts]]}]
if {$gone != [llength $removed]} {
  error "$gone cells of the start are gone, the plan takes [llength $removed] fillers"
}
check_placement -verbose

set touched [lsort -unique $touched]
foreach net_name $touched {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "Routing [llength $touched] touched nets again: [join $touched { }]"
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

if {$estimate_only} {
  estimate_parasitics -global_routing
  report_paths "Paths through the new cells, from global routes" $new_pins
  report_paths "Paths through the moved pins and the tapped drivers, from global routes" \
    [concat $changed_pins $tapped_pins]
  close $report
  exit
}

detailed_route -output_drc $report_dir/${eco_name}_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1
if {[check_router_violations $report_dir/${eco_name}_route_drc.rpt] > 0} {
  error "the router left violations"
}

note "Cells added: [llength $added]: [join $added { }]"
note "Fillers taken: [llength $removed]: [join $removed { }]"
save_stage $eco_name
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/$eco_name.spef
read_spef $block_dir/$eco_name.spef
report_paths "Paths through the new cells, extracted" $new_pins
report_paths "Paths through the moved pins and the tapped drivers, extracted" [concat $changed_pins $tapped_pins]
close $report
report_stage 9_$eco_name
