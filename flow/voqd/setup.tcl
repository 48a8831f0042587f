# Top level settings

# Outline
set aspect_ratio 1.25
set core_margin_x 0.864
set core_margin_y 1.08
set spine_width 12.0
set column_width 12.0
set side_margin 7.0
set north_margin 2.0

# PLL keep-out in the south-east corner, with the clearance that keeps it
# off the partition above
set keepout_size 40.0
set keepout_clearance 2.0
set keepout_top_layer M7

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Partitions: quadrant of the cluster and orientation. The south row is
# mirrored so that both rows face the spine with their lookup pins.
set partition_master plane_slice
set partition_places {
  u_plane0 {east north R0}
  u_plane1 {west north R0}
  u_plane2 {west south MX}
  u_plane3 {east south MX}
}

# Tables, told apart by instance name
set table_masters {fakeregfile_64x64 fakeregfile_128x64}
set table_roles {
  reach    *reach*
  sequence *sequence*
}
set table_orientations {reach R0 sequence MY}
set macro_halo 2.0
set table_position 0.25

set partition_dir [file join [file dirname $block_dir] plane_slice]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $partition_dir/plane_slice.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $partition_dir/plane_slice_%.lib]

# Pin groups, plane groups from north to south
set west_pins {rst_n axi_rst_n axi_phase req_* axi_* scan_* test_mode}
set clock_pins {clk}
set plane_groups {p0_* p1_* p2_* p3_*}

# Synchronizers keep their plain flops, the reset synchronizers and those
# that retime the released resets
set scan_keep_patterns {*reset_sync.* *port_sync.* *run_sync.*}

# Taps and grid
set tap_distance 25
set strap_pitch 5.4
set upper_strap_pitch 5.4
set table_strap_pitch 1.35
set table_strap_offset 0.6

# Placement
set placement_density 0.45

# Timing repair
# Hold repair aims past the 5% derate that flat timing puts on the top's
# tree ahead of each partition (20 ps at FF)
set hold_margin 20

# Clock-arrival window at the partitions, against the top's registers
set partition_window 30
