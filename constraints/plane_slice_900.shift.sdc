# plane_slice scan shift mode, 900 MHz grade
set sdc_modes shift

# Shift mode holds test_mode high, as the tester does for the whole pattern load
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts, so only the chains and the ports are timed
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] plane_slice_900.sdc]
