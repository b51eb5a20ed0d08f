# Post-route ECO of a routed level

# The ECO reads the routed database of FLOW_VARIANT and writes its own
# variant beside it, which sign-off reads with variant = eco.
ECO_VARIANT = eco
ECO_RESULTS = $(LEVEL_WORK)/results/ihp-sg13g2/$(LEVEL)/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPT = $(PROJECT)/flow/scripts/eco.tcl

# Sign-off's own parasitics of the routed database, one SPEF per corner
ECO_PARASITICS = $(PROJECT)/build/eco/$(LEVEL)/signoff-$(FLOW_VARIANT)/parasitics

# Endpoints below this hold slack (ns) get a delay cell, where their setup
# slack at slow keeps at least ECO_SETUP_KEEP (ns) for it. At the top, a
# channelizer endpoint left alone at 0.01 ns read -0.004 ns at fast after
# the ECO's rerouting (top-r14).
ECO_HOLD_MARGIN = $(if $(filter cdm_top,$(LEVEL)),0.04,0.01)
ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
# A miss deeper than ECO_HOLD_STEP (ns, about the short cell's delay at
# fast) takes a chain of long delay cells instead, each good for about
# ECO_HOLD_LONG_STEP at fast and costing ECO_HOLD_LONG_SLOW of setup at slow
# (the kit's fast and slow Liberty at small load). One short cell left a
# scan input of the top 0.23 ns short (top-r7).
ECO_HOLD_STEP = 0.10
ECO_HOLD_LONG_CELL = sg13g2_dlygate4sd3_1
ECO_HOLD_LONG_STEP = 0.25
ECO_HOLD_LONG_SLOW = 0.75
ECO_SETUP_KEEP = 0.6
# One short cell costs about 0.25 ns at slow with derate, so an endpoint
# with this much setup slack still takes one. At 0.6 ns for every cell, 13
# of the 17 endpoints that the trunk's first layout left short of hold at
# fast would have had room for it (top-r10).
ECO_SETUP_KEEP_SHORT = 0.35

# SRAM read pins loaded above this at slow (fF) get a buffer by the pin.
# The SRAM view's limit is 64 fF, and the rest is kept for the coupling that
# rerouted neighbours can add. In the partition, the reroute around eight
# buffered read pins took an unbuffered neighbour, u_bank0's B_DOUT[6],
# from 51.0 to 72.0 fF (demod-s11), so the partition keeps 22 fF.
ECO_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
ECO_DOUT_LOAD_FF = $(if $(filter cdm_top,$(LEVEL)),60,42)
ECO_DOUT_BUFFER = sg13g2_buf_4

# Other cell outputs over their capacitance limit at slow get this buffer
# beside them. At the top the frame length registers and the BIST result
# registers drove long nets at up to 638.5 fF against 600 fF (top-r7).
ECO_LOAD_BUFFER = sg13g2_buf_8

# Setup repair on sign-off's parasitics, at the top only: its deskew
# reader's stop term left a sg13g2_nand2_2 driving 275 fF with 1.34 ns of
# slew, 0.44 ns short at sign-off (top-r8), where the flow's estimate saw
# less wire. The partition meets setup with 0.187 ns and is left as it is.
# A margin of 0.05 ns left u_bist_ctrl.state[0] to the deskew reader 0.001 ns
# short after the reroute (top-r11), so the repair aims at 0.1 ns.
# The top's ECO runs twice (the Makefile's signoff target: base to eco1,
# then eco1 to eco), each round on sign-off's parasitics of its source. The
# first round's rerouting is not timed on sign-off's extraction: in top-r15
# it sized the deskew reader's fanout440 up from sg13g2_buf_1, and the
# rerouted wire from its driver, a sg13g2_nor3_2, went from 50 to 101 fF,
# which left ovf_armed to rd_ptr[1] 0.158 ns short at sign-off, where the
# path had +0.020 ns before the ECO and the ECO's estimate +0.113 ns.
# The second round aims at 0.2 ns, so that the top keeps the 0.15 ns of
# setup that release 2.0 asks for after its rerouting: on top-r15 it gave
# +0.193 ns at sign-off, where 0.1 ns gave +0.139 ns (top-r16).
ECO_SETUP_REPAIR = $(if $(filter cdm_top,$(LEVEL)),1,0)
ECO_SETUP_MARGIN = $(if $(filter eco1,$(FLOW_VARIANT)),0.2,0.1)

# Clock buffers that give a register clock pin more slew than this at slow
# (ns) move to the middle of their loads: a padding buffer stood by the tree
# buffer that fed it, across a partition from its register in a channel,
# 309 ps at typical against 150 ps (top-r8). In the partition rebuilt from
# the folded sources, a sg13g2_buf_2 pad beside its feed drove three
# registers up to 350 um away, 166.9 ps at typical (demod-s6).
ECO_CLOCK_SLEW = 0.18
ECO_CLOCK_SLEW_BUFFER = sg13g2_buf_8

# A clock gate whose registers arrive later than the level's mean by more
# than ECO_GATE_LATE at slow (ns) takes its feed from ahead of the tree
# builder's delay buffers, about ECO_DELAYBUF_NS each, at the top only: the
# merger's gated branch came 0.54 ns later at sign-off than the tree stage's
# estimate, and the flat skew was 1.022 ns against 0.7 ns (top-r8)
ECO_GATE_LATE = $(if $(filter cdm_top,$(LEVEL)),0.3,0)
ECO_DELAYBUF_NS = 0.09

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# Route the level first where its database is missing
$(LEVEL_RESULTS)/6_final.odb:
	$(ORFS) finish

$(ECO_PARASITICS)/slow_1p08V_125C.spef: $(LEVEL_RESULTS)/6_final.odb
	cd $(PROJECT) && signoff run signoff/$(LEVEL).toml --only parasitics -D variant=$(FLOW_VARIANT) --out $(dir $(ECO_PARASITICS))

# Edit, legalise and reroute, then fill; the constraints are the routed level's
$(ECO_RESULTS)/6_1_fill.odb: $(LEVEL_RESULTS)/6_final.odb $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_SCRIPT) $(PROJECT)/flow/scripts/eco_route.tcl $(PROJECT)/flow/scripts/partition_diodes.tcl $(PROJECT)/flow/route.mk $(PROJECT)/flow/eco.mk
	mkdir -p $(ECO_RESULTS)
	cp $(LEVEL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LEVEL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(LEVEL_RESULTS)/6_final.odb ECO_PARASITICS=$(ECO_PARASITICS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) \
	  ECO_HOLD_STEP=$(ECO_HOLD_STEP) ECO_SETUP_KEEP_SHORT=$(ECO_SETUP_KEEP_SHORT) ECO_HOLD_LONG_CELL=$(ECO_HOLD_LONG_CELL) ECO_HOLD_LONG_STEP=$(ECO_HOLD_LONG_STEP) ECO_HOLD_LONG_SLOW=$(ECO_HOLD_LONG_SLOW) \
	  ECO_SRAM=$(ECO_SRAM) ECO_DOUT_LOAD_FF=$(ECO_DOUT_LOAD_FF) ECO_DOUT_BUFFER=$(ECO_DOUT_BUFFER) ECO_LOAD_BUFFER=$(ECO_LOAD_BUFFER) \
	  ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SLEW_BUFFER=$(ECO_CLOCK_SLEW_BUFFER) ECO_GATE_LATE=$(ECO_GATE_LATE) ECO_DELAYBUF_NS=$(ECO_DELAYBUF_NS)

# Final report, netlist, DEF and GDS of the ECO's database
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
