# Scan chains of the low-power build: the common stitch by location, then
# each chain that ends on a clock-gated flop ends instead on the last
# ungated flop of its walk, so that every scan output is launched from the
# free clock. Spare flops and the reset capture flop never end a chain.

source $flow_dir/common/scan_stitch.tcl

proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {$lockups > 0} {
  error "chain ends are moved only on chains without lockup latches"
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set last [lindex $flops end]
  if {![gated $last]} {
    continue
  }
  set index [llength $flops]
  set choice ""
  while {[incr index -1] >= 0} {
    set flop [lindex $flops $index]
    if {![gated $flop] && ![string match spare_* [$flop getName]] && ![string match reset_n* [$flop getName]]} {
      set choice $index
      break
    }
  }
  if {$choice eq ""} {
    error "chain $chain has no ungated flop to end on"
  }

  # Take the flop out of the walk and hang it after the last one
  set flop [lindex $flops $choice]
  set next [lindex $flops [expr {$choice + 1}]]
  set input [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  set end [[$last findITerm QN] getNet]
  set port [$block_db findBTerm "scan_out\[$chain\]"]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $input
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $end
  $port disconnect
  $port connect $output
  lset chains $chain [concat [lreplace $flops $choice $choice] [list $flop]]
  incr moved
}

# The record again, in the new order
set record [open $block_dir/scan_chains.txt w]
puts $record "# chain position instance domain inverted"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set inverted 0
  set position 0
  foreach flop [lindex $chains $chain] {
    set name [$flop getName]
    incr position
    puts $record "$chain $position $name {[dict get $domain_of $name]} $inverted"
    set inverted [expr {!$inverted}]
  }
}
close $record
puts "Scan: $moved chain ends moved to ungated flops"
