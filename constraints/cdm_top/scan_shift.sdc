# Scan shift at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test mode high in shift: the reset comes straight from the pin.
set_case_analysis 1 [get_ports test_mode]
# Shift selects every flop's scan input and opens every clock gate, so the chains are the timed paths.
set_case_analysis 1 [get_ports scan_en]
# Hold the reset released during shift, because a reset from the pin
# would clear the chains; capture cycles that use it are not timed here.
set_case_analysis 1 [get_ports rst_n]

# Count the sample pins from the mean, like the other ports in shift
set samples_from_mean 1
