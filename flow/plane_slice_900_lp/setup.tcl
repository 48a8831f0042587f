# Plane slice partition settings, low-power build of the 900 MHz grade: the
# grade's, on release 1.3's grade partition's outline and pins

source $flow_dir/plane_slice_900/setup.tcl

# Pin shapes, layers and order of release 1.3's grade partition
set pin_source_def [file dirname $block_dir]/plane_slice_900/final.def

# Power recovery after the clock tree's repair
set power_recovery_percent 100
