# voqd scan shift mode, 900 MHz grade
set sdc_modes shift

# Shift mode holds test_mode high, as the tester does for the whole pattern load
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts, and the divider's clock gate is held open, so every
# register runs on scan_clk
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] voqd_900.sdc]
