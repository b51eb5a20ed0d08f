# Top clock tree settings

# Space the tree's buffers 300 um apart over the 2 x 3.3 mm die. At 100 um
# the partitions' pins were 3.2 ns from the clock pin and the registers
# spread over 1.0 ns, against 2.2 ns and 0.3 ns in the plan.
export CTS_BUF_DISTANCE = 300

# Pad the early registers in up to five rounds: after the first, the east
# column's registers by the AXI pins were still 0.9 ns before the latest,
# and after three the earliest still 0.8 ns (top-r3).
export CLOCK_PAD_ROUNDS = 5

# Pad with sg13g2_buf_8 and stronger only: pads of sg13g2_buf_1 and _2 over
# the top's long leaf nets gave clock pins 1.0 ns of slew at typical, and
# those of sg13g2_buf_4 still 0.36 ns on 38 pins (top-r2).
export CLOCK_PAD_WEAKEST = sg13g2_buf_8

# Hang the partitions and SRAMs on their taps after padding, so that they
# meet the registers' final mean: padded first, the registers' mean moved
# 0.4 ns past the partitions' registers (top-r3)
export CLOCK_MACROS_LAST = 1

# Delay early partitions through buffers of this kind in front of their pins
export BLOCK_CLOCK_PAD = sg13g2_buf_16

# Pad a group early by more than one stage with a chain of buffers of about
# this delay each (ns, slow corner), in one round
export CLOCK_PAD_STAGE = 0.12

# Estimate the clock's wires with Metal4's resistance and capacitance. The
# platform's clock wire (2.49 ohm and 0.145 fF a micron) put the partition's
# registers 0.13 ns late on average against sign-off's extraction, with a
# spread of 0.036 ns, and Metal4's 0.05 ns with 0.013 ns; at the top, whose
# clock nets are longer, the hook's estimate of 4.215 to 4.492 ns became
# 3.333 to 4.103 ns in the flat check, and the skew 0.770 ns (top-r6).
export CLOCK_WIRE_LAYER = Metal4
