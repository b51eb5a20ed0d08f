# Flow-only settings

# Hold test mode low while placing and repairing: it is static, and in shift
# the reset pin is held, so its path through the reset bypass is never timed
# in any mode and would only draw repair onto the reset tree.
set_case_analysis 0 [get_ports test_mode]
