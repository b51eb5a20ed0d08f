# Functional mode

# Hold the test controls low in function: scan and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
# Shift is off in function, so only the flops' D inputs are timed.
set_case_analysis 0 [get_ports scan_en]
