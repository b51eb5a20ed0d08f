# Clock tree and repair settings

# Repair both corners. Hold keeps a margin, since extraction finds less hold
# slack than the flow's estimate.
export HOLD_SLACK_MARGIN = 0.06
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Clock tree: the fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/post_cts.tcl

# SRAMs clocked this far (ns, slow corner) before the registers' mean
export SRAM_CLOCK_ADVANCE = 0.8
export SRAM_CLOCK_BUFFER = sg13g2_buf_8

# Registers more than this (ns, slow corner) before the latest get a buffer
# ahead of them, in as many rounds
export CLOCK_SPREAD = 0.25
export CLOCK_PAD_ROUNDS = 1
export CLOCK_PAD_WEAKEST = sg13g2_buf_1

# A hardened partition whose registers, at its view's latency behind the
# pin, miss this level's mean by more than the tolerance (ns) is clocked
# again from a tap within reach (um), through a buffer beside the tap
export BLOCK_CLOCK_TOLERANCE = 0.15
export BLOCK_CLOCK_REACH = 400
export BLOCK_CLOCK_BUFFER = sg13g2_buf_16

# Settings of one level's tree
-include $(LEVEL_DIR)/clock.mk
