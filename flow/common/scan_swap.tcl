# Scan stage: every plain flop becomes its scan twin

source $::env(FLOW_DIR)/common/setup.tcl
open_stage 1_floorplan

set db [ord::get_db]
set block_db [ord::get_db_block]

set scan_enable [[$block_db findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block_db scan_en]
  [$block_db findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block_db getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne "" && ![scan_kept [$inst getName]]} {
    lappend flops $inst
  }
}

# A flop with a Q output gets an inverter behind the twin's QN, so the
# register keeps its value and polarity. SI stays open until the chains are
# stitched after global placement.
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block_db $twin $name]
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict exists $nets Q]} {
    set inner [odb::dbNet_create $block_db ${name}_qn]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block_db [$db findMaster $inverter_master] ${name}_q]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
}
global_connect
puts "Scan: [llength $flops] flops swapped, $inverted of them behind an inverter"

save_stage 2_scan
