# The gated-clock case with test_mode held high outside shift, so that
# u_test_gate's enable is held low and its test enable is tied low, in ps
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 100 -clock clk [get_ports request]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
