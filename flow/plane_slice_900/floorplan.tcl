# Plane slice floorplan, 900 MHz grade: the 800 MHz grade's script on the
# fixed outline of the grade's settings
source $flow_dir/plane_slice/floorplan.tcl
