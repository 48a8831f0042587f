# Partition constraints with one name that matches nothing
source [file join [file dirname [info script]] .. .. constraints plane_slice.sdc]
set_false_path -hold -to [get_pins u_no_such_unit.state_reg/D]
