# Clock tree stage of the low-power build: the common stage's steps, with
# the register files' read clock gates held off the tree like the arrays'
# clock pins, and the gated register groups balanced against the free ones

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
read_libraries $timing_corners
read_db $block_dir/4_place.odb
read_constraints $::env(SDC)
set_layout_parasitics
source $flow_dir/$block/clock.tcl

set db [ord::get_db]
set block_db [ord::get_db_block]

proc clock_registers {net} {
  set registers {}
  foreach other [$net getITerms] {
    if {[string match SDF* [[[$other getInst] getMaster] getName]]} {
      lappend registers $other
    }
  }
  return $registers
}

# Arrays and their read gates off the tree
# Each array's write clock is on the free clock net, and its read clock on
# the output of its own gate. The write pin and the gate's clock pin are
# taken off before the tree and each gets a buffer of its own after it, so
# that both array pins can be brought to the registers' mean arrival.
set held {}
foreach inst [$block_db getInsts] {
  if {[lsearch -exact $clock_held_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [lindex [get_pins [$inst getName]/[[$iterm getMTerm] getName]] 0]
    if {![sta::is_clock $pin]} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      set sink $iterm
    } else {
      set sink [$gate findITerm CLK]
    }
    set registers [clock_registers [$sink getNet]]
    if {[llength $registers] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
    }
    $sink disconnect
    lappend held [list $sink $registers $iterm $gate]
  }
}

# Gates of the register groups
# Each gate that synthesis inferred drives ten registers at most, which it
# reaches without buffers, so it is a sink of the tree, and the tree
# balances its registers against the free ones. A gate sized up from the
# smallest drive puts its registers earlier, which keeps the tree's mean
# insertion near the grade partition's.
set read_gates [lmap item $held {lindex $item 3}]
set group_gates {}
foreach inst [$block_db getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $read_gates} {
    $inst swapMaster [$db findMaster $group_gate_master]
    lappend group_gates $inst
  }
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
set root_nets [lsort -unique [lmap port [get_ports $clock_ports] {get_full_name [get_nets -of_objects $port]}]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -clk_nets $root_nets

# Gated groups against the free registers
source $flow_dir/$block/gated_balance.tcl

# Buffers of the held pins
proc feeding_net {net} {
  foreach driver [$net getITerms] {
    set master [[$driver getInst] getMaster]
    if {[$driver isOutputSignal] && [string match BUF* [$master getName]]} {
      return [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $net
}

# Each buffer stands beside its array pin and is driven from the net one
# level above the leaf of the nearest register that shared its net. A read
# gate moves to its array pin as well.
set held_buffers {}
foreach item $held {
  lassign $item sink registers pin gate
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach register $registers {
    lassign [[$register getInst] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $register
      set nearest $distance
    }
  }
  set leaf [$best getNet]
  set source [feeding_net $leaf]
  set sources [list $source]
  if {[feeding_net $source] ne $source} {
    lappend sources [feeding_net $source]
  }
  set array [[$pin getInst] getName]
  set name ${array}_[[$pin getMTerm] getName]
  set buffer [odb::dbInst_create $block_db [$db findMaster [lindex $clock_sram_buffers 0]] clkbuf_sram_$name]
  set net [odb::dbNet_create $block_db clknet_sram_$name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $sink connect $net
  if {$gate ne ""} {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  lappend held_buffers $buffer [get_pins $array/[[$pin getMTerm] getName]] $gate $sources
}
global_connect

# Buffer sizes
proc apply_option {option buffer input buffered gate sink} {
  lassign $option source master gate_master
  $input disconnect
  $input connect $source
  if {$master ne ""} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    $sink disconnect
    $sink connect [expr {$master eq "" ? $source : $buffered}]
  }
}

estimate_parasitics -placement
set total 0.0
set count 0
foreach inst [$block_db getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
}
set target [expr {$total / $count}]
# A read gate may also take its clock straight from the buffer's source
# or from the net above it, since the gate's own delay can stand in for
# the buffer's.
foreach {buffer pin gate sources} $held_buffers {
  set choice ""
  set gate_masters [expr {$gate eq "" ? {{}} : $read_gate_masters}]
  set buffer_masters [expr {$gate eq "" ? $clock_sram_buffers : [concat {{}} $clock_sram_buffers]}]
  set buffered [[$buffer findITerm Y] getNet]
  set input [$buffer findITerm A]
  set sink [expr {$gate eq "" ? "" : [$gate findITerm CLK]}]
  foreach source [expr {$gate eq "" ? [lrange $sources 0 0] : $sources}] {
    foreach gate_master $gate_masters {
      foreach master $buffer_masters {
        set option [list $source $master $gate_master]
        apply_option $option $buffer $input $buffered $gate $sink
        estimate_parasitics -placement
        set gap [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {$choice eq "" || $gap < $least} {
          set choice $option
          set least $gap
        }
      }
    }
  }
  apply_option $choice $buffer $input $buffered $gate $sink
  lassign $choice source master gate_master
  if {$master eq ""} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
  }
  puts [format "Clock %s on %s from %s, %.1f ps from the registers' mean late arrival" \
    [get_full_name $pin] [string trim "$master $gate_master"] [$source getName] $least]
}

# Constraints against the built tree
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Repair, then power recovery
# Cells on paths with slack beyond the repair's margin are sized down, and
# hold is repaired again behind it.
estimate_parasitics -placement
repair_design
repair_setup_and_hold
if {[info exists power_recovery_percent]} {
  repair_timing -recover_power $power_recovery_percent -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
check_supply legal

estimate_parasitics -placement
report_clock_arrival
report_stage 5_cts
save_stage 5_cts
