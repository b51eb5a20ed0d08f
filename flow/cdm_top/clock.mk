# Top clock tree settings

# Space the tree's buffers 300 um apart over the 2 x 3.3 mm die. A closer
# spacing adds stages on the long nets, which puts the partitions' pins past
# their 2.2 ns latency budget and spreads the registers past 0.3 ns.
export CTS_BUF_DISTANCE = 300

# Pad the early registers in up to five rounds. The east column's registers
# by the AXI pins lie far before the latest, and each round closes only
# part of that gap.
export CLOCK_PAD_ROUNDS = 5

# Pad with sg13g2_buf_8 and stronger only. Weaker pads on the top's long
# leaf nets give the clock pins too much slew.
export CLOCK_PAD_WEAKEST = sg13g2_buf_8

# Hang the partitions and SRAMs on their taps after padding, so that they
# meet the registers' final mean. Padding moves that mean later.
export CLOCK_MACROS_LAST = 1

# Delay early partitions through buffers of this kind in front of their pins
export BLOCK_CLOCK_PAD = sg13g2_buf_16

# Pad a group early by more than one stage with a chain of buffers of about
# this delay each (ns, slow corner), in one round
export CLOCK_PAD_STAGE = 0.12

# Estimate the clock's wires with Metal4's resistance and capacitance. The
# platform's clock wire (2.49 ohm and 0.145 fF a micron) makes the clock
# later than sign-off's extraction does, and more so at the top, whose clock
# nets are longer. Metal4's figures come much closer.
export CLOCK_WIRE_LAYER = Metal4

# Delay line on the sample inputs: long cells for the bulk and up to four
# short ones to trim it, sized after a trial of six long cells. A short cell
# is about 0.41 of a long one at slow and at fast in the kit's Liberty.
export SAMPLE_DELAY_PORTS = smp_i[*] smp_q[*] smp_valid smp_cfg
export SAMPLE_DELAY_CELL = sg13g2_dlygate4sd3_1
export SAMPLE_TRIM_CELL = sg13g2_dlygate4sd1_1
export SAMPLE_TRIM_RATIO = 0.41
export SAMPLE_DELAY_TRIAL = 6
# Extra setup (ns) that the chain keeps over hold. Each long cell is slower
# after routing than in the placed trial, so the chain loses setup then.
# A setup miss on the reader's cross-band path after the post-route ECO
# comes from the ECO's own rerouting, not from this chain, and the top's
# second ECO round repairs it (flow/eco.mk).
export SAMPLE_SETUP_ALLOWANCE ?= 0.39

# Placed trunk from the SW clk pin north in the west column to a split at
# the partitions' mean pin height, and equal arms to their clk pins. The
# west column's tap is fed from the split, the east column's from the trunk
# through a kept channel, and each through a trim chain. CLOCK_TRUNK=0
# gives the stock tree with padding instead.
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
# (its middle lies at y = 833.49 um).
export CLOCK_EAST_CHANNEL = u_band0 u_band1
# Delay of one sg13g2_buf_8 stage of an arm delay or a trim chain, at slow
# and at fast (ns), on the flow's extraction. The trims are sized from the
# shortfall at both corners.
export CLOCK_TRIM_STAGE = 0.096
export CLOCK_TRIM_STAGE_FAST = 0.043
# Clock spread of the partition's registers at slow (ns)
export CLOCK_BLOCK_SPREAD = 0.29

# Pad the trunk's registers to within 0.15 ns of the latest. A wider spread
# leaves many endpoints short of hold at fast on sign-off's parasitics.
ifeq ($(CLOCK_TRUNK),1)
export CLOCK_SPREAD = 0.15
endif

# Repair setup after the tree and after global routing to this margin (ns).
# The east column's cross-band paths, from one band's port registers through
# the reader's alignment logic to every band's read pointer, run 2 to 3 mm
# on weak cells, and sign-off's extraction finds them slower than the
# flow's estimate by about this margin.
export SETUP_SLACK_MARGIN = 0.4
