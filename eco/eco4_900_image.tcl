# Picture of ECO 4 on the 900 MHz top: its spares, the cells whose pins moved, and its nets

source $::env(FLOW_DIR)/common/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Spares and moved pins of the plan
set spares {}
set moved {}
set nets {}
set channel [open $::env(ECO_PLAN)]
set header {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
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
  if {[dict get $row spare] ne ""} {
    lappend spares [dict get $row spare]
  }
  foreach load [dict get $row moved_loads] {
    lappend moved [string range $load 0 [expr {[string last / $load] - 1}]]
  }
  lappend nets [dict get $row output]
}
close $channel

# Area of those cells, with 4 um around them
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set box {}
foreach name [concat $spares $moved] {
  set cell [[$block findInst $name] getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  lassign $box x1 y1 x2 y2
  set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
             [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
}
lassign $box x1 y1 x2 y2
set margin [expr {4 * $dbu}]
set area [list [expr {double($x1 - $margin) / $dbu}] [expr {double($y1 - $margin) / $dbu}] \
               [expr {double($x2 + $margin) / $dbu}] [expr {double($y2 + $margin) / $dbu}]]

# Highlight groups: 0 the spares, 1 the cells whose pins moved, 2 the new
# nets, 3 the existing nets that take a moved pin
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $spares {
    select -type Inst -name $name -highlight 0
  }
  foreach name $moved {
    select -type Inst -name $name -highlight 1
  }
  foreach name $nets {
    select -type Net -name $name -highlight [expr {[string match eco4_* $name] ? 2 : 3}]
  }
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
