# Partition budgets that read the helper's own latency table, which has no
# resolved form
create_clock -name clk -period 1250 [get_ports clk]

source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::sinks clk]
set_input_delay {*}[at_mean_arrival clk] -max 300 [get_ports lookup_valid]
