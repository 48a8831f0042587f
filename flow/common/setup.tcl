# Settings and procedures common to every stage

set flow_dir $::env(FLOW_DIR)
set block $::env(BLOCK)
# A grade of a design has its own settings folder under the block's name and
# links the design's own top module
set design_top $block
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne ""} {
  set design_top $::env(DESIGN_TOP)
}
set block_dir $::env(BLOCK_DIR)
set report_dir $block_dir/reports
file mkdir $report_dir

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rcx_rules $platform_dir/rcx_patterns.rules
set inverter_master INVx2_ASAP7_75t_R

# Placement times the slow corner alone. From the clock tree on, setup is
# closed at SS and hold at SS and FF in one session. Timing views for the
# top are written one corner a session.
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
set timing_corners {SS FF}

# Cell libraries of a corner; a % in a macro's file name stands for it
proc corner_libraries {corner} {
  global platform_dir macro_libs
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                   OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz
                   SEQ_%_nldm_220123.lib} {
      set name [string map [list % ${vt}_$corner] $group]
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib $macro_libs {
    lappend libs [string map [list % $corner] $lib]
  }
  return $libs
}

# Repair keeps to LVT and RVT, which leaves the SLVT share to synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL ICG*}

# Scan: four chains a level on scan_in and scan_out bits 0 to 3, walked in
# bands six rows tall
set scan_chains 4
set scan_band_height 3.24
set lockup_master DLLx1_ASAP7_75t_L
set static_test_ports {scan_en test_mode}

set macro_lefs {}
set macro_libs {}
set scan_keep_patterns {}

source $flow_dir/$block/setup.tcl

proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs macro_lefs corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [corner_libraries $name] {
      read_liberty -corner $name $lib
    }
  }
}

# Unmatched names in the SDC are only warnings in the timer, so they are
# caught from the log and made fatal here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched] > 0} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Sign-off holds scan_en and test_mode constant in both modes, so their
# paths are never timed there. The flow leaves them free to time the shift
# paths, and drops their hold checks so that repair does not pad every
# scan enable pin.
proc read_flow_constraints {sdc} {
  global static_test_ports
  read_constraints $sdc
  set_false_path -hold -from [get_ports $static_test_ports]
  relax_static_tests
}

# A level that sets static_test_clocks also drops the setup checks from
# those inputs to its functional clocks, which sign-off never times since
# it holds the inputs constant there. Their shift-mode paths stay.
proc relax_static_tests {} {
  global static_test_ports static_test_clocks
  if {[info exists static_test_clocks]} {
    set_false_path -setup -from [get_ports $static_test_ports] -to [get_clocks $static_test_clocks]
  }
}

# Setup and hold repair in one pass. A level with a setup margin repairs
# setup first and hold after it, since hold repair under a setup margin
# leaves every short path beside a near-critical one short of its margin.
proc repair_setup_and_hold {} {
  global hold_margin setup_margin
  if {![info exists setup_margin]} {
    repair_timing -setup -hold -hold_margin $hold_margin
    return
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

proc repair_setup {} {
  global setup_margin
  if {![info exists setup_margin]} {
    repair_timing -setup
    return
  }
  repair_timing -setup -setup_margin $setup_margin
}

# The platform gives M8 and M9 no resistance, which stops the supply
# analysis, so they get the extraction rules' values
proc set_layout_parasitics {} {
  global platform_dir dont_use_cells min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
  set_dont_use $dont_use_cells
}

# A stage behind the clock tree reads the constraints with the tree built,
# so port budgets count from the registers' mean arrival
proc open_stage {stage {corners {}}} {
  global block_dir
  read_libraries $corners
  read_db $block_dir/$stage.odb
  if {[llength $corners] == 0} {
    read_constraints $::env(SDC)
    relax_static_tests
  } else {
    set ::clock_tree_built 1
    read_flow_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
  }
  set_layout_parasitics
}

proc save_stage {stage} {
  global block_dir slvt_share_limit
  if {[info exists slvt_share_limit]} {
    check_slvt_share
  }
  write_db $block_dir/$stage.odb
  write_def $block_dir/$stage.def
  write_verilog $block_dir/$stage.v
}

proc report_stage {stage} {
  global report_dir
  set file $report_dir/$stage.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -digits 1 >> $file
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# Share of SLVT among the standard cells, taps, fill and decap left out, as
# the targets check counts it. A level that sets slvt_share_limit fails the
# stage above it.
proc check_slvt_share {} {
  global slvt_share_limit
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  puts [format "SLVT: %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $slvt_share_limit]
  if {$share > $slvt_share_limit} {
    error [format "SLVT share %.1f%% over %.0f%%" $share $slvt_share_limit]
  }
}

# Mean register arrival of each clock at each corner, with the tree's
# latency and skew, into the log and the block's report folder
proc report_clock_arrival {} {
  global report_dir block_dir timing_corners
  set file $report_dir/clock_arrival.rpt
  set channel [open $file w]
  set table [open $block_dir/clock_arrival.txt w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach name $timing_corners {
      set mean [mean_clock_arrival $clock $name]
      puts $channel [format "Clock %s %s mean register arrival %.1f ps" $clock $name $mean]
      puts $table [format "%s %s %.1f" $clock $name $mean]
    }
  }
  close $table
  close $channel
  report_partition_window $file
  report_clock_latency >> $file
  report_clock_skew >> $file
  report_clock_skew -hold >> $file
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# Mean of the early and late arrival of a clock's rising edge at a pin
proc pin_mean_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# At the top, the mean arrival at each partition's registers, which is its
# clk pin arrival plus the partition's own mean insertion, against the top's
# own registers. The window is given in the block's settings.
proc report_partition_window {file} {
  global partition_places partition_dir partition_window timing_corners
  if {![info exists partition_places]} {
    return
  }
  set channel [open $partition_dir/clock_arrival.txt]
  foreach {clock name mean} [read $channel] {
    dict set inside $clock $name $mean
  }
  close $channel
  set channel [open $file a]
  foreach name $timing_corners {
    set top [mean_clock_arrival clk $name]
    foreach instance [dict keys $partition_places] {
      set pin [get_pins $instance/clk]
      set arrival [expr {[pin_mean_arrival $pin clk $name] + [dict get $inside clk $name]}]
      set offset [expr {$arrival - $top}]
      set verdict [expr {abs($offset) <= $partition_window ? "within" : "outside"}]
      puts $channel [format "Clock window %s %s registers at %.1f ps, %+.1f ps from the top's mean, %s %d ps" \
        $instance $name $arrival $offset $verdict $partition_window]
    }
  }
  close $channel
}

# Plain flip-flops map to the scan flop of the same edge and the nearest
# drive. Every ASAP7 scan flop has QN alone.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN?x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    return ""
  }
  return [format "SDF%sx%d_ASAP7_75t_%s" $edge [expr {min($drive, 4)}] $vt]
}

proc scan_kept {instance_name} {
  global scan_keep_patterns
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $instance_name]} {
      return 1
    }
  }
  return 0
}

# The register files leave M4 open for 0.1 um behind their pin column, and
# their supply rails reach into that strip beside the pins. A via dropped
# from M5 there gets a pin's metal stretched onto a rail, so M5 is blocked
# over the strip and the pins are reached from outside the array.
proc shield_pin_column {inst {depth 0.024} {reach 0.1}} {
  set block_db [ord::get_db_block]
  set dbu [$block_db getDefUnits]
  set box [$inst getBBox]
  if {[lsearch -exact {R0 MX} [$inst getOrient]] >= 0} {
    set x1 [expr {[$box xMin] + round($depth * $dbu)}]
    set x2 [expr {[$box xMin] + round($reach * $dbu)}]
  } else {
    set x1 [expr {[$box xMax] - round($reach * $dbu)}]
    set x2 [expr {[$box xMax] - round($depth * $dbu)}]
  }
  odb::dbObstruction_create $block_db [[ord::get_db_tech] findLayer M5] \
    $x1 [$box yMin] $x2 [$box yMax]
}

# Area in um2 of the standard cells and of the macros, counting each plain
# flop at its scan twin's size
proc netlist_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDefUnits]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_kept [$inst getName]]} {
      set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Puts a coordinate on a grid of the given pitch, to the nearest point or
# rounded up or down
proc snap {value pitch {origin 0} {direction nearest}} {
  set steps [expr {($value - $origin) / $pitch}]
  switch $direction {
    up {set steps [expr {ceil($steps - 1e-6)}]}
    down {set steps [expr {floor($steps + 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {$origin + $steps * $pitch}]
}

# Port names of the design that match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
