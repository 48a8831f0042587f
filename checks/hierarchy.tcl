# Both levels linked flat at one corner, each with its own parasitics

set corner $::env(CHECK_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set partitions {u_plane0 u_plane1 u_plane2 u_plane3}

# Kit
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz
                 SEQ_%_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Netlists
read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier voqd

# Parasitics
# The partition's file describes one copy, so it is read once for each
# instance under that instance's path.
read_spef $::env(CHECK_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
}

# Constraints
# Both levels are routed, so the port budgets count from the mean arrival of
# the built tree.
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
