# Plane slice partition settings, 900 MHz grade: the 800 MHz grade's, with
# its outline kept and the grade's own changes below

source $flow_dir/plane_slice/setup.tcl

# The 800 MHz grade's die, not one derived from this netlist's area
set fixed_outline {70.848 44.280}
