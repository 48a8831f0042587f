# Plane slice partition settings

# Outline
set aspect_ratio 1.6
set target_utilization 0.54
set core_margin_x 0.864
set core_margin_y 1.08

# Routing
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Counter arrays, told apart by instance name
set sram_master fakeregfile_128x64
set sram_roles {
  enqueue   *enqueue_array*
  mirror    *mirror_array*
  departure *departure_array*
}
set sram_orientations {enqueue R0 mirror R0 departure MY}
set macro_halo 2.0
set logic_shares {west 0.40 channel 0.25 east 0.35}

set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# Pin groups
set lookup_pins {lookup_* backlog_* assign_* credit_out* rst_n test_mode scan_*}
set plane_pins {desc_* dep_* credit_in*}
set clock_pins {clk}

# Taps and grid
set tap_distance 25
set strap_pitch 5.4

# Placement
set placement_density 0.62

# Timing repair
# Hold repair aims past the 5% derate that flat timing puts on the top's
# tree ahead of each partition (20 ps at FF)
set hold_margin 20
