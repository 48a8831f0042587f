# Clock of the hierarchy cases, in ps
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 0 -clock clk [get_ports request]
