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

# Delay line on the sample inputs: long cells for the bulk and up to four
# short ones to trim it, sized after a trial of six long cells. A short cell
# is about 0.41 of a long one at slow and at fast in the kit's Liberty.
export SAMPLE_DELAY_PORTS = smp_i[*] smp_q[*] smp_valid smp_cfg
export SAMPLE_DELAY_CELL = sg13g2_dlygate4sd3_1
export SAMPLE_TRIM_CELL = sg13g2_dlygate4sd1_1
export SAMPLE_TRIM_RATIO = 0.41
export SAMPLE_DELAY_TRIAL = 6
# Extra setup (ns) that the chain keeps over hold. Routed, the nine long
# cells of top-r14's chains took 0.65 to 0.74 ns each at slow against the
# trial's 0.631 ns, and setup fell from the expected 0.817 ns to 0.424 ns.
# With 0.39 (top-r15) the worst inputs of top-r14 kept 0.984 ns of setup
# and 0.588 ns of hold. The reader's cross-band path that then came out
# 0.158 ns short of setup was made short by the post-route ECO's own
# rerouting, and the top's second ECO round repairs it (flow/eco.mk).
export SAMPLE_SETUP_ALLOWANCE ?= 0.39

# Placed trunk from the SW clk pin north in the west column to a split at
# the partitions' mean pin height, and equal arms to their clk pins. The
# west column's tap is fed from the split, the east column's from the trunk
# through a kept channel, and each through a trim chain. On by default
# since top-r12; CLOCK_TRUNK=0 gives release 1.0's stock tree with padding.
CLOCK_TRUNK ?= 1
export CLOCK_TRUNK
export CLOCK_PORT = clk
export CLOCK_TAP_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRIM_BUFFER = sg13g2_buf_8
export CLOCK_TRUNK_STEP = 300
export CLOCK_TRUNK_X = 230
# The east route leaves the trunk at the middle of the channel between these
# two partitions, lower one first, whose rows there are kept for its
# buffers. The scripts find the channel from the partitions' placed outlines
# (833.49 um in every release since 1.1).
export CLOCK_EAST_CHANNEL = u_band0 u_band1
# Delay of one sg13g2_buf_8 stage of an arm delay or a trim chain, at slow
# and at fast (ns), as the trims and arm stages of top-r11 measured on the
# flow's extraction: the trims are sized from the shortfall at both corners
export CLOCK_TRIM_STAGE = 0.096
export CLOCK_TRIM_STAGE_FAST = 0.043
# The partition's registers spread over 0.286 ns at slow (demod-s1)
export CLOCK_BLOCK_SPREAD = 0.29

# Pad the trunk's registers to within 0.15 ns of the latest. Left at 0.25 ns
# they spread over 0.248 ns at slow, and on sign-off's parasitics 242 endpoints were short
# of hold at fast (top-r10), against 11 with the stock tree padded to 0.12 ns.
ifeq ($(CLOCK_TRUNK),1)
export CLOCK_SPREAD = 0.15
endif

# Repair setup after the tree and after global routing to this margin (ns).
# The east column's cross-band paths, from one band's port registers through
# the reader's alignment logic to every band's read pointer, run 2 to 3 mm
# on weak cells; the flow's estimate gave them -0.19 ns and sign-off's
# extraction -0.62 ns before the post-route ECO (top-r13)
export SETUP_SLACK_MARGIN = 0.4
