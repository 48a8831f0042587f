# Top level settings, 900 MHz grade: the 800 MHz grade's, with its outline
# kept, the grade partition's views, and the grade's own changes below

source $flow_dir/voqd/setup.tcl

# The 800 MHz grade's die
set fixed_outline {181.008 145.260}

# The grade partition's abstract and timing views
set partition_dir [file join [file dirname $block_dir] plane_slice_900]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $partition_dir/plane_slice.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $partition_dir/plane_slice_%.lib]

# Budget models
# The layout stages time each partition by a model written from its port
# budgets (grade/budget.mk), so that the repair closes every budget with its
# margin. Sign-off and the flat check take the real views from their own
# settings, not from here.
set budget_model_dir $block_dir/budget
set real_views [lsearch -exact $macro_libs $partition_dir/plane_slice_%.lib]
if {$real_views < 0} {
  error "macro_libs has no entry $partition_dir/plane_slice_%.lib for the budget models"
}
set macro_libs [lreplace $macro_libs $real_views $real_views $budget_model_dir/plane_slice_%.lib]

# Spare cells
# Kinds and counts for a metal-only change, about 1% of the top's own
# cells, in clusters of seven with one tie cell each. The request stage
# lies inside the dispatch core, so it is listed first.
set spare_cells {
  NAND2x1_ASAP7_75t_L 14
  NOR2x1_ASAP7_75t_L  14
  INVx2_ASAP7_75t_L   12
  AOI22x1_ASAP7_75t_L 10
  OAI22x1_ASAP7_75t_L 10
  XOR2x1_ASAP7_75t_L  6
  BUFx2_ASAP7_75t_L   6
  SDFHx1_ASAP7_75t_L  12
}
set spare_groups {
  register_block u_register_block.*
  request_stage  u_dispatch.u_request_stage.*
  dispatch       u_dispatch.*
}
set spare_cluster_size 7
set spare_tie_master TIELOx1_ASAP7_75t_L
# Floorplan check: each spare within this reach of its group's cells, and
# the cells, partitions and tables included, within this share of the core
set spare_reach 5.0
set utilization_ceiling 0.60

# Timing repair
# Repair aims 15 ps past each setup check, for what routing and extraction
# take back at 1.111 ns
set setup_margin 15
# Sign-off holds scan_en and test_mode constant in the functional mode, so
# the flow times them only on scan_clk
set static_test_clocks {clk axi_clk}
# The repair's new and resized cells are LVT, or SLVT where LVT does not
# close a path, as ECO 1 chose by hand on the partition-port paths of the
# 800 MHz top. Synthesis and repair together stay within the 25% SLVT share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG*}

# Clock-arrival window at the partitions, against the top's registers
set partition_window 25
# SLVT buffers stay out of design and hold repair, and every stage fails
# above the share
lappend dont_use_cells BUF*_ASAP7_75t_SL
set slvt_share_limit 25
