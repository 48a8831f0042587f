# Partition budgets whose mode block is never closed
create_clock -name clk -period 1250 [get_ports clk]

source /opt/signoff/sdc.tcl
if {"func" in $sdc_modes} {
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -max 300 [get_ports lookup_valid]
