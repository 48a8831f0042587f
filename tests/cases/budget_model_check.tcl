# Slack through a budget model against its budget, in OpenSTA

# Figures of budget_model.toml and budget_model_arrival.txt at SS
set period 1250.0
set setup_uncertainty 40.0
set hold_uncertainty 8.0
set arrival 115.1
set setup_margin 50.0
set hold_margin 30.0
set input_budget {10.0 550.0}
set output_budget {-65.0 950.0}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $::env(MODEL)
read_verilog $::env(CASE_DIR)/budget_model_top.v
link_design budget_top

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_propagated_clock [get_clocks clk]
if {$::env(DERATE)} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
}

proc value {pin property} {
  set figure [get_property [get_pins $pin] $property]
  if {$figure eq "" || $figure eq "INF" || $figure eq "-INF"} {
    error "no $property at $pin"
  }
  return $figure
}

# Clock at the partition pin, early and late. Each check counts from the
# edge the timer uses there, which is the mean when they agree. The clock
# pin's arrival properties crash this timer, so the report is read instead.
sta::redirect_string_begin
report_arrival -digits 3 u_slice/clk
set text [sta::redirect_string_end]
if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> clock_early clock_late]} {
  error "no arrival of clk at u_slice/clk"
}
puts [format "clk pin arrival %.3f / %.3f ps" $clock_early $clock_late]

set failed 0
proc compare {name slack expected} {
  global failed
  set verdict [expr {abs($slack - $expected) < 0.01 ? "match" : "MISMATCH"}]
  if {$verdict ne "match"} {
    incr failed
  }
  puts [format "%-14s slack %9.3f ps, budget less use and margin %9.3f ps, %s" \
    $name $slack $expected $verdict]
}

# Input: latest and earliest arrival at the pin from the capture edge
set late_in [expr {max([value u_slice/din[0] arrival_max_rise], [value u_slice/din[0] arrival_max_fall])}]
set early_in [expr {min([value u_slice/din[0] arrival_min_rise], [value u_slice/din[0] arrival_min_fall])}]
set use [expr {$late_in - ($clock_early + $arrival)}]
compare "in setup" [value u_slice/din[0] slack_max] [expr {[lindex $input_budget 1] - $use - $setup_margin}]
set use [expr {$early_in - ($clock_late + $arrival)}]
compare "in hold" [value u_slice/din[0] slack_min] [expr {$use - [lindex $input_budget 0] - $hold_margin}]

# Output: time needed after the pin and hold needed at it, from the launch edge
set required_max {}
set required_min {}
foreach edge {rise fall} {
  lappend required_max [expr {[value capture/D arrival_max_$edge] + [value capture/D slack_max_$edge]}]
  lappend required_min [expr {[value capture/D arrival_min_$edge] - [value capture/D slack_min_$edge]}]
}
set required_max [tcl::mathfunc::min {*}$required_max]
set required_min [tcl::mathfunc::max {*}$required_min]
set use [expr {$period + $clock_late + $arrival - $setup_uncertainty - $required_max}]
compare "out setup" [value u_slice/dout slack_max] [expr {[lindex $output_budget 1] - $use - $setup_margin}]
set use [expr {$clock_early + $arrival + $hold_uncertainty - $required_min}]
compare "out hold" [value u_slice/dout slack_min] [expr {$use - [lindex $output_budget 0] - $hold_margin}]

report_checks -through u_slice/dout -path_delay max -digits 3
report_checks -through u_slice/din[0] -path_delay min -digits 3

if {$failed} {
  puts "FAIL budget model: $failed of 4 checks off the budget"
  exit 1
}
puts "PASS budget model: 4 checks on the budget"
