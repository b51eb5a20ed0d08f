# Functional mode

# Hold test mode low: the reset passes the synchroniser.
set_case_analysis 0 [get_ports test_mode]
# Shift is off in function, so only the flops' D inputs are timed.
set_case_analysis 0 [get_ports scan_en]
