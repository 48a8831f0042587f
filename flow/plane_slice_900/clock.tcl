# Plane slice clock tree settings, 900 MHz grade
source $flow_dir/plane_slice/clock.tcl
