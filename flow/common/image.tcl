# Picture of a stage from its DEF

source $::env(FLOW_DIR)/common/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Display controls only act inside the viewer, so the drawing runs there
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible $::env(IMAGE_SUPPLY)
  gui::set_display_controls "Nets/Ground" visible $::env(IMAGE_SUPPLY)
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
