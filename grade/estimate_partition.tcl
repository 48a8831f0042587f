# The partition alone at one corner and mode, on the estimate's constraints

source $::env(FLOW_DIR)/common/setup.tcl

read_libraries
read_verilog $::env(ESTIMATE_NETLIST)
link_design plane_slice
read_spef $::env(ESTIMATE_SPEF)

# The partition is routed, so its port budgets count from the mean arrival
# of the built tree
set clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]

set port_groups {
  lookup     {lookup_*}
  backlog    {backlog_*}
  assign     {assign_*}
  credit_out {credit_out*}
  desc       {desc_*}
  dep        {dep_*}
  credit_in  {credit_in*}
  rst_n      {rst_n}
  scan       {scan_* test_mode}
}

set port_pins {}
foreach {group patterns} $port_groups {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports -quiet $pattern]
  }
  if {[llength $ports] == 0} {
    error "no ports of $group"
  }
  dict set port_pins $group $ports
}

source [file join [file dirname [info script]] estimate_paths.tcl]
