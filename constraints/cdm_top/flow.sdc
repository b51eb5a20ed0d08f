# Flow-only settings

# Hold test mode low while placing and repairing: it is static, and in shift
# the reset pin is held, so its path through the reset bypass is never timed
# in any mode and would only draw repair onto the reset tree.
set_case_analysis 0 [get_ports test_mode]

# Deliver the partitions' reset within their budget of 3.0 ns from this
# level's mean clock arrival. The partition's timing view keeps one setup
# figure for rst_n, which a slow, weakly driven reset net can meet while the
# partitions' own reset trees still miss recovery in the flat check. The
# synchroniser's clock sits about 0.2 ns after the mean.
set_max_delay 2.8 -ignore_clock_latency -to [get_pins u_band*/rst_n]
