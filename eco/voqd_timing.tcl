# ECO 1 of the top level: every partition pin back within its frozen budget

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source [file join [file dirname [info script]] placement.tcl]

# Settings
set eco_name eco
set max_margin 50
set min_margin 30
# Aim this much beyond each margin, for what this session's timing may
# differ from the flat check's. A swap leaves the wires as they are, so its
# gain is timed exactly; a hold buffer's new wires are timed only after the
# route, and they add delay, which errs on the side of hold.
set max_guard 5
set min_guard 1
set hold_master BUFx2_ASAP7_75t_R
set hold_buffers_per_pin 3
set slvt_limit_percent 25
set max_setup_steps 200
# fillers a hold buffer may take, within this distance of its pin in um
set spot_reach 12.0

set pins_file $::env(ECO_PINS)
set eco_report $report_dir/eco.rpt

open_stage final $timing_corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/eco_start.spef
read_spef $block_dir/eco_start.spef

set report [open $eco_report w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# Start figures of each pin
proc read_pins {file} {
  set channel [open $file]
  set header {}
  set pins {}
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
    dict set pins "[dict get $row instance]/[dict get $row pin]" $row
  }
  close $channel
  if {[dict size $pins] == 0} {
    error "no pins in $file"
  }
  return $pins
}

# Worst slack through a pin, over every corner and path group, or "none"
proc slack_through {pin delay} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -through [get_pins $pin] \
                  -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set pins [read_pins $pins_file]
set goals {}
set start {}
dict for {name row} $pins {
  set use_max [dict get $row use_max_func_ps]
  set use_min [dict get $row use_min_func_ps]
  if {$use_max eq "none" && $use_min eq "none"} {
    continue
  }
  if {[llength [get_pins -quiet $name]] != 1} {
    error "pin $name of $pins_file is not in the design"
  }
  dict set goals $name max [expr {[dict get $row budget_max_func_ps] - $max_margin - $max_guard}]
  dict set goals $name min [expr {[dict get $row budget_min_func_ps] + $min_margin + $min_guard}]
  dict set start $name use_max $use_max
  dict set start $name use_min $use_min
  dict set start $name setup [slack_through $name max]
  dict set start $name hold [slack_through $name min]
}
note "ECO start: [dict size $goals] partition pins timed, from $pins_file"

# What the top uses at a pin now, from the start figure and the change of
# the slack through it
proc use_now {name bound} {
  global start
  if {$bound eq "max"} {
    set use [dict get $start $name use_max]
    set slack0 [dict get $start $name setup]
    set slack [slack_through $name max]
  } else {
    set use [dict get $start $name use_min]
    set slack0 [dict get $start $name hold]
    set slack [slack_through $name min]
  }
  if {$use eq "none" || $slack0 eq "none" || $slack eq "none"} {
    return none
  }
  if {$bound eq "max"} {
    return [expr {$use - ($slack - $slack0)}]
  }
  return [expr {$use + ($slack - $slack0)}]
}

# Pins whose use lies beyond its goal, with the excess in ps, worst first
proc misses {bound} {
  global goals
  set found {}
  dict for {name goal} $goals {
    set use [use_now $name $bound]
    if {$use eq "none"} {
      continue
    }
    set excess [expr {$bound eq "max" ? $use - [dict get $goal max] : [dict get $goal min] - $use}]
    if {$excess > 0} {
      lappend found [list $name $excess $use]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Cells that the ECO may change: the top's own combinational cells, off the
# clock network. Anything else is refused.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc changeable {inst_name} {
  global registers
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [dict exists $registers $inst_name]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The top's cells on the worst path of the given kind through a pin
proc cells_on_path {name delay} {
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $name] \
                      -group_path_count 1 -sort_by_slack] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[changeable $cell] && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

proc master_of {cell} {
  return [[[[ord::get_db_block] findInst $cell] getMaster] getName]
}

# Swap each cell to the same cell of another threshold voltage, same size
# and footprint. Returns the cells swapped.
set swaps {}
proc swap_vt {cells from to} {
  global swaps
  set swapped {}
  foreach cell $cells {
    set master [master_of $cell]
    if {![string match "*_ASAP7_75t_$from" $master]} {
      continue
    }
    set target [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
      continue
    }
    replace_cell $cell $target
    if {![dict exists $swaps $cell]} {
      dict set swaps $cell $master
    }
    lappend swapped $cell
  }
  return $swapped
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc report_misses {bound title} {
  set found [misses $bound]
  note "$title: [llength $found] pins beyond their $bound goal"
  foreach item $found {
    lassign $item name excess use
    note [format "  %-28s use %7.1f ps, %5.1f ps beyond the goal" $name $use $excess]
  }
  return $found
}

# 1. Setup side
report_misses max "Before"
set step 0
set unreached {}
while {$step < $max_setup_steps} {
  set found {}
  foreach item [misses max] {
    if {[lsearch -exact $unreached [lindex $item 0]] < 0} {
      lappend found $item
    }
  }
  if {[llength $found] == 0} {
    break
  }
  incr step
  lassign [lindex $found 0] name excess use
  set cells [cells_on_path $name max]
  set swapped [swap_vt $cells R L]
  set kind LVT
  if {[llength $swapped] == 0 && [slvt_share] < $slvt_limit_percent} {
    set swapped [swap_vt $cells L SL]
    set kind SLVT
  }
  if {[llength $swapped] == 0} {
    note [format "setup step %d: %s misses by %.1f ps with no cell left to swap" $step $name $excess]
    lappend unreached $name
    continue
  }
  note [format "setup step %d: %s at %.1f ps, %d cells to %s: %s" $step $name $use \
    [llength $swapped] $kind [join $swapped " "]]
}
report_misses max "After the swaps"

# 2. Hold side, over every pin, since faster cells also shorten early paths

# Centre of a partition pin in dbu
proc pin_centre {name} {
  lassign [split $name /] inst_name term_name
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added {}
set touched_nets {}
proc add_hold_buffer {name} {
  global hold_master added touched_nets spot_reach
  set pin [get_pins $name]
  set block [ord::get_db_block]
  lassign [split $name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set old_net [$iterm getNet]
  lassign [pin_centre $name] x y
  lassign [free_spot $x $y $hold_master $spot_reach] spot_x spot_y fillers
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  set dbu [$block getDefUnits]
  set location [list [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}]]
  if {[get_property $pin direction] eq "input"} {
    set buffer [insert_buffer -buffer_cell $hold_master -load_pins $pin -location $location \
                  -buffer_name eco_hold -net_name eco_hold_net]
  } else {
    set buffer [insert_buffer -buffer_cell $hold_master -net [get_nets -of_objects $pin] \
                  -location $location -buffer_name eco_hold -net_name eco_hold_net]
  }
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient [row_orient $spot_y]
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
  return [$inst getName]
}

report_misses min "Hold side before"
set rounds 0
while {$rounds < $hold_buffers_per_pin} {
  set found [misses min]
  if {[llength $found] == 0} {
    break
  }
  incr rounds
  foreach item $found {
    lassign $item name excess use
    set buffer [add_hold_buffer $name]
    note [format "hold round %d: %s at %.1f ps, %.1f ps short, buffer %s" $rounds $name $use $excess $buffer]
  }
}
set left_min [report_misses min "Hold side after"]
set left_max [report_misses max "Setup side after the hold buffers"]

# 3. Placement, routing and extraction
global_connect
check_placement -verbose
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement -verbose
check_supply legal

set touched_nets [lsort -unique $touched_nets]
foreach net_name $touched_nets {
  set net [[ord::get_db_block] findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "Routing [llength $touched_nets] touched nets again: [join $touched_nets { }]"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1
check_router_violations $report_dir/eco_route_drc.rpt

# Summary
note "Cells swapped: [dict size $swaps]"
dict for {cell master} $swaps {
  note "  $cell $master -> [master_of $cell]"
}
note "Buffers added: [llength $added] ($hold_master): [join $added { }]"
note [format "SLVT share of the top's cells: %.2f%%" [slvt_share]]
note "Pins left beyond their goals: [llength $left_max] setup, [llength $left_min] hold"
close $report

save_stage $eco_name
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/$eco_name.spef
read_spef $block_dir/$eco_name.spef
report_stage 9_$eco_name
