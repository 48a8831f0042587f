# ECO 2 of the top level: a plane whose parity flag is set counts as unhealthy

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source [file join [file dirname [info script]] placement.tcl]

set start_name $::env(ECO_START_NAME)
set eco_name $::env(ECO_NAME)
set eco_report $report_dir/$eco_name.rpt

# New cells. The flag register takes the health register's own master, and
# the gate is LVT, as synthesis maps the top. Register names keep the
# escaped brackets of the database, or the DEF loses their nets' wires.
set health_register {u_register_block.plane_health\[%d\]$_DFFE_PP_}
set flag_register {u_parity_mask.parity_seen\[%d\]$_DFF_P_}
set gate_master AND2x2_ASAP7_75t_L
set gate_name {eco2_health_gate_%d}
set mask_net_name {eco2_health_mask_%d}
set core_net_name {eco2_core_health_%d}
# fillers a new cell may take, within this distance of its spot in um
set spot_reach 12.0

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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of a buffer tree from its root, the root first
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend nets {*}[buffer_tree [output_net $inst]]
    }
  }
  return $nets
}

# Registers and blocks that a load pin reaches through logic
proc endpoint_cells {iterm} {
  set cells {}
  set seen {}
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend cells [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [signal_loads [$output getNet]] {
        lappend queue [$load getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

# A clock net that comes from the clk port through buffers alone, so that
# its registers load at every edge
proc ungated_clock {net} {
  foreach bterm [$net getBTerms] {
    return [expr {[$bterm getName] eq "clk"}]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  return [ungated_clock [[[$driver getInst] findITerm A] getNet]]
}

# The leaf net of the clk tree whose registers lie nearest to a point
proc nearest_clock_leaf {point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gap [distance [inst_centre $inst] $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      if {[ungated_clock $net]} {
        set best [list $net $gap]
      }
    }
  }
  return [lindex $best 0]
}

# Put a new instance on the fillers nearest to a point
proc place_new {inst x y} {
  global spot_reach
  lassign [free_spot $x $y [[$inst getMaster] getName] $spot_reach] spot_x spot_y fillers
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  $inst setOrient [row_orient $spot_y]
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
}

# Scan chains as stitched, from the layout's record
set chains {}
set record [open $::env(SCAN_RECORD)]
while {[gets $record line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position instance domain inverted
  dict lappend chains $chain [list $position $instance $domain]
}
close $record

# Paths before: through each flag pin, and through each health bit into the
# core, where the gate will go
proc report_path {pin delay} {
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $pin] \
                      -group_path_count 1 -sort_by_slack] 0]
  note [format "  %-40s %s slack %8.1f ps to %s" $pin $delay [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

proc report_flag_paths {title {gates {}}} {
  note "$title"
  foreach plane {0 1 2 3} {
    foreach delay {max min} {
      report_path u_plane$plane/backlog_parity $delay
    }
  }
  foreach pin $gates {
    foreach delay {max min} {
      report_path $pin $delay
    }
  }
}

set health_pins {}
foreach plane {0 1 2 3} {
  set register [$block findInst [format $health_register $plane]]
  foreach iterm [signal_loads [[$register findITerm QN] getNet]] {
    if {[string match "INV*" [[[$iterm getInst] getMaster] getName]]} {
      lappend health_pins [get_full_name [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                                            -filter "direction==output"]]
    }
  }
}
report_flag_paths "Paths through the flags and the health bits before" $health_pins

set touched {}
set added {}
set removed {}
set chain_entries {}
foreach plane {0 1 2 3} {
  # Health register and the inverter that gives the health bit
  set register [$block findInst [format $health_register $plane]]
  if {$register eq "NULL"} {
    error "no register [format $health_register $plane]"
  }
  set health_net ""
  foreach iterm [signal_loads [[$register findITerm QN] getNet]] {
    if {[string match "INV*" [[[$iterm getInst] getMaster] getName]]} {
      set health_net [output_net [$iterm getInst]]
    }
  }
  if {$health_net eq ""} {
    error "no inverter behind [$register getName]"
  }

  # Loads of the health bit in the core: those whose every endpoint lies in
  # the dispatch unit. The register block's read and the register's own
  # hold multiplexer keep the written value.
  set core_loads {}
  set kept_loads {}
  foreach net [buffer_tree $health_net] {
    foreach iterm [signal_loads $net] {
      if {[is_buffer [$iterm getInst]]} {
        continue
      }
      set cells [endpoint_cells $iterm]
      set core [llength [lsearch -all -glob $cells u_dispatch.*]]
      if {$core == [llength $cells]} {
        lappend core_loads $iterm
      } elseif {$core == 0} {
        lappend kept_loads [iterm_name $iterm]
      } else {
        error "[iterm_name $iterm] reaches both the core and other logic: $cells"
      }
    }
  }
  if {[llength $core_loads] == 0} {
    error "no core load of plane $plane's health bit"
  }

  # Gate beside its loads
  set x 0
  set y 0
  foreach iterm $core_loads {
    lassign [inst_centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $core_loads]}]
  set y [expr {$y / [llength $core_loads]}]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] [format $gate_name $plane]]
  place_new $gate $x $y
  set core_net [odb::dbNet_create $block [format $core_net_name $plane]]
  set mask_net [odb::dbNet_create $block [format $mask_net_name $plane]]
  foreach iterm $core_loads {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $core_net
  }
  [$gate findITerm A] connect $health_net

  # Buffers left with no load go, with their nets
  set swept 1
  while {$swept} {
    set swept 0
    foreach net [lrange [buffer_tree $health_net] 1 end] {
      if {[llength [signal_loads $net]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        lappend touched [[[$driver findITerm A] getNet] getName]
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set swept 1
        break
      }
    }
  }
  [$gate findITerm B] connect $mask_net
  [$gate findITerm Y] connect $core_net
  lappend touched [$health_net getName] [$core_net getName]

  # Flag register beside the gate, on the partition flag's buffered copy
  # that passes nearest
  set flag [odb::dbInst_create $block [$register getMaster] [format $flag_register $plane]]
  lassign [inst_centre $gate] gate_x gate_y
  place_new $flag $gate_x $gate_y
  set flag_place [inst_centre $flag]
  set flag_root [[$block findInst u_plane$plane] findITerm backlog_parity]
  set best ""
  foreach net [buffer_tree [$flag_root getNet]] {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set spot [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set gap [distance $spot $flag_place]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  set flag_net [lindex $best 0]
  [$flag findITerm D] connect $flag_net
  [$flag findITerm QN] connect $mask_net
  lappend touched [$flag_net getName] [$mask_net getName]

  set clock_net [nearest_clock_leaf $flag_place]
  [$flag findITerm CLK] connect $clock_net
  lappend touched [$clock_net getName]

  # Scan: into the clk section of top chain k = plane, between the two
  # neighbours that leave the shortest detour, on the scan enable of the one
  # that follows
  set links [dict get $chains $plane]
  set best ""
  for {set index 1} {$index < [llength $links]} {incr index} {
    lassign [lindex $links [expr {$index - 1}]] - before_name before_domain
    lassign [lindex $links $index] position after_name after_domain
    if {[lindex $before_domain 0] ne "clk" || [lindex $after_domain 0] ne "clk"} {
      continue
    }
    set before [$block findInst $before_name]
    set after [$block findInst $after_name]
    if {$before eq "NULL" || $after eq "NULL"} {
      error "chain $plane: $before_name or $after_name is not in the layout"
    }
    set detour [expr {[distance [inst_centre $before] $flag_place] + [distance $flag_place [inst_centre $after]] \
                      - [distance [inst_centre $before] [inst_centre $after]]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
      set best [list $detour $position $after]
    }
  }
  lassign $best detour position after
  set scan_net [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $mask_net
  [$flag findITerm SI] connect $scan_net
  [$flag findITerm SE] connect [[$after findITerm SE] getNet]
  lappend touched [$scan_net getName] [[[$after findITerm SE] getNet] getName]
  dict set chain_entries $plane [list $position [$flag getName]]

  lappend added [$gate getName] [$flag getName]
  note [format "plane %d: %s and %s at (%.2f, %.2f) um, %d core loads moved, %d kept (%s), D on %s, clock %s, scan chain %d before position %d (%s), detour %.1f um" \
    $plane [$gate getName] [$flag getName] [expr {double([lindex $flag_place 0]) / $dbu}] \
    [expr {double([lindex $flag_place 1]) / $dbu}] [llength $core_loads] [llength $kept_loads] \
    [join $kept_loads { }] [$flag_net getName] [$clock_net getName] $plane $position [$after getName] [expr {double($detour) / $dbu}]]
}

# Chain record of the ECO
set target [open $::env(SCAN_RECORD_OUT) w]
puts $target "# chain position instance domain inverted"
dict for {chain links} $chains {
  set position 0
  set entry [expr {[dict exists $chain_entries $chain] ? [dict get $chain_entries $chain] : {}}]
  foreach link $links {
    lassign $link old_position name domain
    if {$entry ne "" && $old_position == [lindex $entry 0]} {
      incr position
      puts $target [list $chain $position [lindex $entry 1] [list clk scan_clk] [expr {$position % 2 == 0}]]
    }
    incr position
    puts $target [list $chain $position $name $domain [expr {$position % 2 == 0}]]
  }
}
close $target

# Fill, route the touched nets again and extract
global_connect
check_placement -verbose
filler_placement -prefix ECO2_FILLER_ $filler_masters
global_connect
check_placement -verbose
check_supply legal

set touched [lmap name [lsort -unique $touched] {
  expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
}]
foreach net_name $touched {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "Routing [llength $touched] touched nets again: [join $touched { }]"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt
detailed_route -output_drc $report_dir/${eco_name}_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1
check_router_violations $report_dir/${eco_name}_route_drc.rpt

note "Cells added: [llength $added]: [join $added { }]"
note "Cells removed: [llength $removed]: [join $removed { }]"
save_stage $eco_name
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/$eco_name.spef
read_spef $block_dir/$eco_name.spef
set gate_pins {}
foreach plane {0 1 2 3} {
  lappend gate_pins [format $gate_name $plane]/Y [format $flag_register $plane]/D
}
report_flag_paths "Paths through the flags, the gates and into the registers after" $gate_pins
close $report
report_stage 9_$eco_name
