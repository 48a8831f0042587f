# voqd functional mode, 900 MHz grade
set sdc_modes func

# Functional mode holds both test inputs low, as in the chip's own operation
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop takes its functional data input and
# the divider's clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] voqd_900.sdc]
