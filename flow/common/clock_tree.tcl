# Clock tree stage: tree, constraints against it, timing repair

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
read_libraries $timing_corners
read_db $block_dir/4_place.odb
read_constraints $::env(SDC)
set_layout_parasitics
source $flow_dir/$block/clock.tcl

# SRAMs off the tree
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them far from their registers. Their clock pins are taken off
# before the tree and joined to the register tree next to them after it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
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
    set registers {}
    foreach other [$net getITerms] {
      if {[string match SDF* [[[$other getInst] getMaster] getName]]} {
        lappend registers $other
      }
    }
    if {[llength $registers] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
    }
    $iterm disconnect
    lappend held [list $iterm $registers]
  }
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net one level above the leaf of the nearest register that shared its net.
# An SRAM clock pin loads a net as much as 40 registers, so the buffer is
# sized to bring the SRAM to the registers' mean late arrival.
set db [ord::get_db]
set block_db [ord::get_db_block]
set groups {}
foreach item $held {
  lassign $item iterm registers
  dict lappend groups [[$iterm getInst] getName] $item
}
set sram_buffers {}
dict for {name items} $groups {
  lassign [lindex $items 0] iterm registers
  set box [$iterm getBBox]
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
  set source $leaf
  foreach driver [$leaf getITerms] {
    set master [[$driver getInst] getMaster]
    if {[$driver isOutputSignal] && [string match BUF* [$master getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block_db [$db findMaster [lindex $clock_sram_buffers 0]] \
    clkbuf_sram_$name]
  set net [odb::dbNet_create $block_db clknet_sram_$name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach item $items {
    [lindex $item 0] connect $net
  }
  lappend sram_buffers $buffer [get_pins $name/[[[lindex $items 0 0] getMTerm] getName]]
}
global_connect

# Buffer sizes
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
foreach {buffer pin} $sram_buffers {
  set choice ""
  foreach master $clock_sram_buffers {
    $buffer swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set gap [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$choice eq "" || $gap < $least} {
      set choice $master
      set least $gap
    }
  }
  $buffer swapMaster [$db findMaster $choice]
  puts [format "Clock %s on %s, %.1f ps from the registers' mean late arrival" \
    [get_full_name $pin] $choice $least]
}

# Constraints against the built tree
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_setup_and_hold
detailed_placement
check_placement -verbose
check_supply legal

estimate_parasitics -placement
report_clock_arrival
report_stage 5_cts
save_stage 5_cts
