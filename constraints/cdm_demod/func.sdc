# Functional mode

# The partition reads no test_mode, so only scan_en is held.
# Shift is off in function, so only the flops' D inputs are timed.
set_case_analysis 0 [get_ports scan_en]
