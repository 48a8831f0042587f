# Plane slice clock tree settings, low-power build of the 900 MHz grade
source $flow_dir/plane_slice/clock.tcl

# Ports whose nets get the tree, and the cells that a register file's read
# gate may take to drive the array's clock pin
set clock_ports {clk}
set read_gate_masters {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set group_gate_master ICGx2_ASAP7_75t_L
set gated_balance_ps 20
