# Top level clock tree settings, 900 MHz grade
source $flow_dir/voqd/clock.tcl
