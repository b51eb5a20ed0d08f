# Clock tree and repair settings

# Repair both corners; hold keeps a margin, since 0.03 ns left none after extraction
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

# Leaves more than this (ns, slow corner) before the latest register get a buffer
export CLOCK_SPREAD = 0.25
