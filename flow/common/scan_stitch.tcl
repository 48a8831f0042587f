# Scan chains stitched by location after the first global placement

set db [ord::get_db]
set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]
set band [expr {round($scan_band_height * $dbu)}]

# Scan flops by clock domain
set domains {}
foreach inst [$block_db getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set domain [lsort [lmap clock $clocks {get_property $clock full_name}]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock"
  }
  dict lappend domains $domain $inst
}

# Each domain is walked in horizontal bands, west to east and back, so that
# neighbours on the walk are neighbours on the die
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# Domains follow each other on the walk, the smallest first, so a chain
# changes domain only where one domain ends and the lockup latches stay few
set order [lsort -command {apply {{a b} {
  expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} [lmap {domain insts} $domains {list $domain $insts}]]
set walk {}
set domain_of {}
foreach item $order {
  lassign $item domain insts
  foreach inst [serpentine $insts $band] {
    lappend walk $inst
    dict set domain_of [$inst getName] $domain
  }
}

# Equal shares, the first chains one flop longer where they do not divide
set total [llength $walk]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend chains [lrange $walk $start [expr {$start + $length - 1}]]
  incr start $length
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, through a buffer. Those cells go, and
# the port joins the last flop's output net.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
}

proc free_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_dead $net
  }
  return $bterm
}

# Links. ASAP7 scan flops have QN alone, so every flop inverts what it
# passes on, and the record keeps each flop's parity from its scan input.
set record [open $block_dir/scan_chains.txt w]
puts $record "# chain position instance domain inverted"
set lockups 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set input [[$block_db findBTerm "scan_in\[$chain\]"] getNet]
  if {$input eq "NULL"} {
    set bterm [$block_db findBTerm "scan_in\[$chain\]"]
    set input [odb::dbNet_create $block_db "scan_in\[$chain\]"]
    $bterm connect $input
  }
  set previous ""
  set inverted 0
  set position 0
  foreach flop $flops {
    set name [$flop getName]
    if {$previous ne "" && [dict get $domain_of $name] ne [dict get $domain_of [$previous getName]]} {
      # The latch holds the last bit of the launching branch for half a
      # cycle, which covers any skew between the branches in shift
      set latch [odb::dbInst_create $block_db [$db findMaster $lockup_master] \
        scan_lockup_${chain}_$position]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $input
      set input [odb::dbNet_create $block_db scan_lockup_${chain}_${position}_q]
      [$latch findITerm Q] connect $input
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $input
    incr position
    puts $record "$chain $position $name {[dict get $domain_of $name]} $inverted"
    set inverted [expr {!$inverted}]
    set input [output_net $flop QN]
    set previous $flop
  }
  [free_port "scan_out\[$chain\]"] connect $input
  lappend lengths [llength $flops]
}
close $record
global_connect

puts "Scan: [llength $lengths] chains of [join $lengths {, }] flops, $lockups lockup latches"
