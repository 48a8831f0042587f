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
