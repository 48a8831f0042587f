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
  NAND2x1_ASAP7_75t_L 24
  NOR2x1_ASAP7_75t_L  24
  INVx2_ASAP7_75t_L   20
  AOI22x1_ASAP7_75t_L 16
  OAI22x1_ASAP7_75t_L 16
  XOR2x1_ASAP7_75t_L  12
  BUFx2_ASAP7_75t_L   12
  SDFHx1_ASAP7_75t_L  16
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
