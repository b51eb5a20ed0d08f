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
# slack at slow keeps at least ECO_SETUP_KEEP (ns) for it. The top keeps a
# larger margin, because the ECO's rerouting can take a little hold from an
# endpoint left alone.
ECO_HOLD_MARGIN = $(if $(filter cdm_top,$(LEVEL)),0.04,0.01)
ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
# A miss deeper than ECO_HOLD_STEP (ns, about the short cell's delay at
# fast) takes a chain of long delay cells instead, each good for about
# ECO_HOLD_LONG_STEP at fast and costing ECO_HOLD_LONG_SLOW of setup at slow
# (the kit's fast and slow Liberty at small load). One short cell would
# leave such an endpoint short.
ECO_HOLD_STEP = 0.10
ECO_HOLD_LONG_CELL = sg13g2_dlygate4sd3_1
ECO_HOLD_LONG_STEP = 0.25
ECO_HOLD_LONG_SLOW = 0.75
ECO_SETUP_KEEP = 0.6
# One short cell costs about 0.25 ns at slow with derate, so an endpoint
# with this much setup slack still takes one. Held to ECO_SETUP_KEEP, most
# endpoints that the trunk's tree leaves short of hold at fast would get no
# cell.
ECO_SETUP_KEEP_SHORT = 0.35

# SRAM read pins loaded above this at slow (fF) get a buffer by the pin.
# The SRAM view's limit is 64 fF, and the rest is kept for the coupling that
# rerouted neighbours can add. In the partition the reroute around buffered
# read pins can add much coupling to an unbuffered neighbour, so the
# partition keeps 22 fF.
ECO_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
ECO_DOUT_LOAD_FF = $(if $(filter cdm_top,$(LEVEL)),60,42)
ECO_DOUT_BUFFER = sg13g2_buf_4

# Other cell outputs over their capacitance limit at slow get this buffer
# beside them. At the top these include the frame length and BIST result
# registers, which drive long nets.
ECO_LOAD_BUFFER = sg13g2_buf_8

# Setup repair on sign-off's parasitics, at the top only. Sign-off's
# extraction sees more wire than the flow's estimate on the deskew reader's
# long nets driven by small gates. The partition meets setup without it.
# The top's ECO runs twice (the Makefile's signoff target: base to eco1,
# then eco1 to eco), each round on sign-off's parasitics of its source.
# The first round aims at 0.1 ns, because its reroute takes a little setup
# back. That rerouting is not timed on sign-off's extraction and can load a
# resized driver with much more wire, so the second round aims at 0.2 ns to
# keep the top's 0.15 ns setup target after its own rerouting.
ECO_SETUP_REPAIR = $(if $(filter cdm_top,$(LEVEL)),1,0)
ECO_SETUP_MARGIN = $(if $(filter eco1,$(FLOW_VARIANT)),0.2,0.1)

# Clock buffers that give a register clock pin more slew than this at slow
# (ns) move to the middle of their loads. A padding buffer can stand by the
# tree buffer that feeds it, far from the registers it drives.
ECO_CLOCK_SLEW = 0.18
ECO_CLOCK_SLEW_BUFFER = sg13g2_buf_8

# A clock gate whose registers arrive later than the level's mean by more
# than ECO_GATE_LATE at slow (ns) takes its feed from ahead of the tree
# builder's delay buffers, about ECO_DELAYBUF_NS each, at the top only. A
# gated branch at the top can arrive much later at sign-off than the tree
# stage's estimate and break the flat skew limit.
ECO_GATE_LATE = $(if $(filter cdm_top,$(LEVEL)),0.3,0)
ECO_DELAYBUF_NS = 0.09

# Set the trunk's arm stages and the taps' trims again on the routed
# layout's parasitics in each round, at the top only
# (flow/scripts/eco_clock.tcl)
ECO_CLOCK_BALANCE = $(if $(filter cdm_top,$(LEVEL)),1,0)
# Sizes that the balance tries for each arm's end stage, which drives the
# partition's pin, and on each SRAM's own clock buffer; both stay strong to
# keep the clock's transition sharp
ECO_CLOCK_BALANCE_SIZES = sg13g2_buf_16 sg13g2_buf_8
ECO_CLOCK_BALANCE_SRAM_SIZES = sg13g2_buf_16 sg13g2_buf_8
# Extra loads that the balance may hang on the net to a partition's pin for
# its fine step, each the input of this cell. With the pin they stay within
# the fanout limit of 8.
ECO_CLOCK_BALANCE_LOADS = 7
ECO_CLOCK_BALANCE_LOAD = sg13g2_buf_16

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# Route the level first where its database is missing
$(LEVEL_RESULTS)/6_final.odb:
	$(ORFS) finish

$(ECO_PARASITICS)/slow_1p08V_125C.spef: $(LEVEL_RESULTS)/6_final.odb
	cd $(PROJECT) && signoff run signoff/$(LEVEL).toml --only parasitics -D variant=$(FLOW_VARIANT) --out $(dir $(ECO_PARASITICS))

# Edit, legalise and reroute, then fill; the constraints are the routed level's
$(ECO_RESULTS)/6_1_fill.odb: $(LEVEL_RESULTS)/6_final.odb $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_SCRIPT) $(PROJECT)/flow/scripts/eco_clock.tcl $(PROJECT)/flow/scripts/clock_measure.tcl $(PROJECT)/flow/scripts/eco_route.tcl $(PROJECT)/flow/scripts/partition_diodes.tcl $(PROJECT)/flow/route.mk $(PROJECT)/flow/eco.mk
	mkdir -p $(ECO_RESULTS)
	cp $(LEVEL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LEVEL_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(LEVEL_RESULTS)/6_final.odb ECO_PARASITICS=$(ECO_PARASITICS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) \
	  ECO_HOLD_STEP=$(ECO_HOLD_STEP) ECO_SETUP_KEEP_SHORT=$(ECO_SETUP_KEEP_SHORT) ECO_HOLD_LONG_CELL=$(ECO_HOLD_LONG_CELL) ECO_HOLD_LONG_STEP=$(ECO_HOLD_LONG_STEP) ECO_HOLD_LONG_SLOW=$(ECO_HOLD_LONG_SLOW) \
	  ECO_SRAM=$(ECO_SRAM) ECO_DOUT_LOAD_FF=$(ECO_DOUT_LOAD_FF) ECO_DOUT_BUFFER=$(ECO_DOUT_BUFFER) ECO_LOAD_BUFFER=$(ECO_LOAD_BUFFER) \
	  ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SLEW_BUFFER=$(ECO_CLOCK_SLEW_BUFFER) ECO_GATE_LATE=$(ECO_GATE_LATE) ECO_DELAYBUF_NS=$(ECO_DELAYBUF_NS) \
	  ECO_CLOCK_BALANCE=$(ECO_CLOCK_BALANCE) CLOCK_BALANCE_SIZES="$(ECO_CLOCK_BALANCE_SIZES)" \
	  CLOCK_BALANCE_SRAM_SIZES="$(ECO_CLOCK_BALANCE_SRAM_SIZES)" CLOCK_BALANCE_LOADS=$(ECO_CLOCK_BALANCE_LOADS) CLOCK_BALANCE_LOAD=$(ECO_CLOCK_BALANCE_LOAD)

# Final report, netlist, DEF and GDS of the ECO's database
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
