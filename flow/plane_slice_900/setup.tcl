# Plane slice partition settings, 900 MHz grade: the 800 MHz grade's, with
# its outline kept and the grade's own changes below

source $flow_dir/plane_slice/setup.tcl

# The 800 MHz grade's die, not one derived from this netlist's area
set fixed_outline {70.848 44.280}

# Spare cells
# Kinds and counts for a metal-only change, about 1% of the placed cells,
# in clusters of seven with one tie cell each. The groups are the update
# and descriptor logic, and a group's name starts its spares' names.
set spare_cells {
  NAND2x1_ASAP7_75t_L 10
  NOR2x1_ASAP7_75t_L  10
  INVx2_ASAP7_75t_L   8
  AOI22x1_ASAP7_75t_L 6
  OAI22x1_ASAP7_75t_L 6
  XOR2x1_ASAP7_75t_L  4
  BUFx2_ASAP7_75t_L   4
  SDFHx1_ASAP7_75t_L  8
}
set spare_groups {
  enqueue    u_enqueue.*
  departure  u_departure.*
  descriptor u_descriptor.*
}
set spare_cluster_size 7
set spare_tie_master TIELOx1_ASAP7_75t_L
# Floorplan check: each spare within this reach of its group's cells. The
# grade keeps the 800 MHz outline, so its cells, arrays included, must stay
# within the placement density's share of the core.
set spare_reach 5.0
set utilization_ceiling 0.62

# Timing repair
# Repair aims 20 ps past each setup check, for what routing and extraction
# take back at 1.111 ns
set setup_margin 20
# Sign-off holds scan_en and test_mode constant in the functional mode, so
# the flow times them only on scan_clk
set static_test_clocks {clk}
set slvt_share_limit 25
