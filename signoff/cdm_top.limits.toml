# Top-level limits

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional and BIST clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

# Scan shift clock
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Sample link, capture logic beside the pins. The converter launches on its
# own clock edge, which is the edge at the clk pin.
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
against = "pin"

# AXI4-Stream output to the decoder across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained output rate, from the workload run
[[goal]]
figure = "bench_clocks_per_byte"
max = 8.0

# Outline at RTL freeze: 2,130.24 x 3,280 um
[[goal]]
figure = "die_area_um2"
max = 6987200
