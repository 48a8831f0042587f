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
