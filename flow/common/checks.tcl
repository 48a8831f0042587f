# Gate checks that stop the flow

# Every macro placed, inside the core, on the manufacturing grid, in an
# orientation that keeps its pins on their own layer direction, and clear
# of every other macro
proc check_macros {} {
  set block_db [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block_db getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is not placed"
      continue
    }
    if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Every supply pin on a net of its own kind, and each supply net's grid in
# one piece. Until the cells are legal, the grid is checked without them.
proc check_supply {{stage floorplan}} {
  global_connect
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins are not connected, such as [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "Supply: every supply pin connected, grid whole"
}

# Every endpoint timed. Until the chains are stitched after global
# placement, every scan input is open and every scan output tied, so those
# are counted apart while no scan input is connected.
proc check_constrained {} {
  set block_db [ord::get_db_block]
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]

  set items {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)} $line -> item]} {
      lappend items $item
    }
  }
  set scan_inputs 0
  set open_scan_inputs 0
  foreach inst [$block_db getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      incr scan_inputs
      if {[$iterm getNet] eq "NULL"} {
        incr open_scan_inputs
      }
    }
  }
  set unstitched [expr {$scan_inputs > 0 && $open_scan_inputs == $scan_inputs}]

  set faults {}
  foreach item $items {
    if {$unstitched && ([string match */SI $item] || [string match scan_out* $item])} {
      continue
    }
    lappend faults $item
  }
  if {[llength $faults] > 0} {
    error "constraints leave [llength $faults] pins or ports untimed:\n$text"
  }
  if {$unstitched} {
    puts "Constraints: every endpoint timed but the $scan_inputs scan inputs and the scan outputs, open until stitching"
  } else {
    puts "Constraints: every endpoint timed"
  }
}

# Violations that the router left, from its own report. They are counted
# here and judged at sign-off.
proc check_router_violations {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  puts "Routing: $count violations left by the router"
  return $count
}
