# Picture of the spare cells on a placed stage, from its DEF

source $::env(FLOW_DIR)/common/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Highlight groups: 0 the combinational spares, 1 the spare flops, 2 the
# tie cells, and the darker 6, 7 and 5 the cells of the spare groups in
# their order.
# Display controls only act inside the viewer, so the drawing runs there.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach {name pattern} $spare_groups group {6 7 5} {
    if {$name ne ""} {
      select -type Inst -name $pattern -highlight $group
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[string match *_tie $name]} {
      set group 2
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      set group 1
    } else {
      set group 0
    }
    select -type Inst -name $name -highlight $group
  }
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
