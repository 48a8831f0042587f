# Picture of ECO 3: the spares it used and its new nets, on the grade top

source $::env(FLOW_DIR)/common/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Used spares
set used {}
set channel [open $::env(USED_SPARES)]
foreach line [split [read $channel] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend used [lindex $line 0]
  }
}
close $channel

# Area of the used spares, with 5 um around them
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set box {}
foreach name $used {
  set cell [[$block findInst $name] getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  lassign $box x1 y1 x2 y2
  set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
             [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
}
lassign $box x1 y1 x2 y2
set margin [expr {5 * $dbu}]
set area [list [expr {double($x1 - $margin) / $dbu}] [expr {double($y1 - $margin) / $dbu}] \
               [expr {double($x2 + $margin) / $dbu}] [expr {double($y2 + $margin) / $dbu}]]

# Highlight groups: 0 the used spares, 1 the spares left, 2 the tie cells,
# 3 the new nets. Display controls only act inside the viewer, so the
# drawing runs there.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[string match *_tie $name]} {
      set group 2
    } elseif {[lsearch -exact $used $name] >= 0} {
      set group 0
    } else {
      set group 1
    }
    select -type Inst -name $name -highlight $group
  }
  select -type Net -name eco3_* -highlight 3
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
