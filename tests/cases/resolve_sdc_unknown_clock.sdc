# Partition budgets that count from a clock that is never created
create_clock -name clk -period 1250 [get_ports clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 300 [get_ports lookup_valid]
set_output_delay {*}$core -max 400 [get_ports backlog_count]
