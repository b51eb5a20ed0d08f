# Demodulator partition limits

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: 1,530.72 x 756.0 um, core at 51.3% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1157230
