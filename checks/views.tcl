# Netlist and estimated parasitics of one level from a layout stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(VIEW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The libraries set the units in which the layer values below are read
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz
                 SEQ_%_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS] $group]
  }
}

# Parasitics are estimated from the placement with the platform's layer
# values, routed or not. Only a sign-off run extracts them from the wires.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)

write_verilog $::env(VIEW_NETLIST)
