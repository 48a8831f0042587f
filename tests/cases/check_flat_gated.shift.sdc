# Shift mode of the gated-clock case, in ps
create_clock -name scan_clk -period 10000 [get_ports clk]
set_input_delay 100 -clock scan_clk [get_ports request]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
