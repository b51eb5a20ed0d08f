# Top clock tree settings

# Space the tree's buffers 300 um apart over the 2 x 3.3 mm die. At 100 um
# the partitions' pins were 3.2 ns from the clock pin and the registers
# spread over 1.0 ns, against 2.2 ns and 0.3 ns in the plan.
export CTS_BUF_DISTANCE = 300

# Pad the early registers in up to three rounds: after the first, the east
# column's registers by the AXI pins were still 0.9 ns before the latest.
export CLOCK_PAD_ROUNDS = 3

# Pad with sg13g2_buf_4 and stronger only: pads of sg13g2_buf_1 and _2 over
# the top's long leaf nets gave clock pins 1.0 ns of slew at typical.
export CLOCK_PAD_WEAKEST = sg13g2_buf_4
