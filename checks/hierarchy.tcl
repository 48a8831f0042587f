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

# Arrival or required times of a pin that a path sets, without the
# unset values of a pin under case analysis or off every path
proc timed_values {pin args} {
  set values {}
  foreach property $args {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

# Mean clock arrival at an instance's registers, early and late averaged,
# the register files aside
proc instance_mean_arrival {instance} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [timed_values $pin arrival_max_rise]
    set early [timed_values $pin arrival_min_rise]
    if {[llength $late] > 0 && [llength $early] > 0} {
      lappend latencies [expr {($late + $early) / 2.0}]
    }
  }
  if {[llength $latencies] == 0} {
    error "no clocked register in $instance"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# What the top uses of the budget at one partition pin, as the pair of
# maximum and minimum delays that the partition's own constraints would need
# to describe this placement, counted from the mean clock arrival at the
# instance's registers as at_mean_arrival counts it. Either is "none" where
# no path sets it.
proc pin_use {pin mean} {
  set clock [lindex [get_clocks -quiet {clk scan_clk}] 0]
  set period [get_property $clock period]
  set setup_uncertainty 40
  set hold_uncertainty 8
  set needed_max none
  set needed_min none
  if {[get_property $pin direction] eq "input"} {
    set late [timed_values $pin arrival_max_rise arrival_max_fall]
    set early [timed_values $pin arrival_min_rise arrival_min_fall]
    if {[llength $late] > 0} {
      set needed_max [expr {[tcl::mathfunc::max {*}$late] - $mean}]
    }
    if {[llength $early] > 0} {
      set needed_min [expr {[tcl::mathfunc::min {*}$early] - $mean}]
    }
  } else {
    set late [timed_values $pin required_max_rise required_max_fall]
    set early [timed_values $pin required_min_rise required_min_fall]
    if {[llength $late] > 0} {
      set needed_max [expr {$period + $mean - $setup_uncertainty - [tcl::mathfunc::min {*}$late]}]
    }
    if {[llength $early] > 0} {
      set needed_min [expr {$mean + $hold_uncertainty - [tcl::mathfunc::max {*}$early]}]
    }
  }
  return [list $needed_max $needed_min]
}
