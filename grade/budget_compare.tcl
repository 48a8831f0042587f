# Slack through each partition pin of the routed top on the budget models

set corner $::env(BUDGET_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_plane0 u_plane1 u_plane2 u_plane3}

# Libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz
                 SEQ_%_nldm_220123.lib} {
    read_liberty $kit/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
read_liberty $kit/fakeregfile_64x64.lib
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $::env(BUDGET_MODEL_DIR)/plane_slice_$corner.lib

# Design and parasitics
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design voqd
read_spef $::env(BUDGET_TOP_SPEF)

# Constraints of the routed top, port budgets from its built tree
set clock_tree_built 1
read_sdc $::env(BUDGET_TOP_SDC)
set_propagated_clock [all_clocks]

# A pin with no timed path through it reads as none
proc pin_slack {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.1f $value]
}

foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    puts "SLACK $instance $name $corner [pin_slack $pin slack_max] [pin_slack $pin slack_min]"
  }
}
