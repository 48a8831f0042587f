# Functional mode of the gated-clock case, in ps
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 100 -clock clk [get_ports request]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
