# Deskew-reach ECO on release 1.1's final layout of a level

# The ECO starts from the timing ECO's layout (variant eco) and writes the
# variant deskew beside it, which the deskew sign-off configurations read.
DESKEW_VARIANT = deskew
DESKEW_START = $(LEVEL_WORK)/results/ihp-sg13g2/$(LEVEL)/eco
DESKEW_RESULTS = $(LEVEL_WORK)/results/ihp-sg13g2/$(LEVEL)/$(DESKEW_VARIANT)
DESKEW_SRC = $(PROJECT)/build/eco/src
DESKEW_SCRIPT = $(PROJECT)/flow/scripts/eco_deskew.tcl


# The top's ECO is timed against the partition's ECO views
DESKEW_PARTITION ?= $(PROJECT)/build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/$(DESKEW_VARIANT)
DESKEW_ORFS = $(ORFS) FLOW_VARIANT=$(DESKEW_VARIANT) $(if $(filter cdm_top,$(LEVEL)),PARTITION=$(DESKEW_PARTITION))

# The patched RTL, in the order that the level's configuration reads it
DESKEW_RTL_cdm_demod = $(sort $(wildcard $(DESKEW_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(DESKEW_SRC)/rtl/demod/*.sv))
DESKEW_RTL_cdm_top = $(addprefix $(DESKEW_SRC)/rtl/common/,bist_engine.sv clk_gate.sv rst_sync.sv sram_2p_256x32.sv) \
                     $(sort $(wildcard $(DESKEW_SRC)/rtl/top/*.sv))

# Registers whose next state the patch changes and nets whose function it
# changes, one a line, and hand-written gates with the loads that move to them
DESKEW_TARGETS = $(PROJECT)/eco/$(LEVEL).targets

.PHONY: deskew-synth deskew
deskew-synth: $(DESKEW_RESULTS)/1_2_yosys.v
deskew: $(DESKEW_RESULTS)/6_final.gds

# Synthesise the patched copy with the level's own settings. The top reads
# the partition as a black box from release 1.1's views, whose ports the
# ECO keeps.
$(DESKEW_RESULTS)/1_2_yosys.v: $(DESKEW_RTL_$(LEVEL))
	$(ORFS) FLOW_VARIANT=$(DESKEW_VARIANT) $@ VERILOG_FILES="$(DESKEW_RTL_$(LEVEL))"

# Read the patched netlist into a database, and write the cones of the
# registers that the patch names
$(DESKEW_RESULTS)/1_synth.odb: $(DESKEW_RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(DESKEW_VARIANT) $@ VERILOG_FILES="$(DESKEW_RTL_$(LEVEL))"

# and the same registers' cones in release 1.1's netlist, which the ECO
# reuses where they agree
$(DESKEW_RESULTS)/cones.tcl: $(DESKEW_RESULTS)/1_synth.odb $(DESKEW_TARGETS) $(PROJECT)/flow/scripts/eco_cones.tcl
	$(ORFS) FLOW_VARIANT=$(DESKEW_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_cones.tcl RUN_LOG_NAME_STEM=6_deskew_cones \
	  DESKEW_SYNTH_ODB=$< DESKEW_TARGETS=$(DESKEW_TARGETS) DESKEW_CONES=$@ DESKEW_CONE_TAG=patched

$(DESKEW_RESULTS)/cones_start.tcl: $(LEVEL_RESULTS)/1_synth.odb $(DESKEW_TARGETS) $(PROJECT)/flow/scripts/eco_cones.tcl
	mkdir -p $(DESKEW_RESULTS)
	$(ORFS) FLOW_VARIANT=$(DESKEW_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_cones.tcl RUN_LOG_NAME_STEM=6_deskew_cones_start \
	  DESKEW_SYNTH_ODB=$< DESKEW_TARGETS=$(DESKEW_TARGETS) DESKEW_CONES=$@ DESKEW_CONE_TAG=start

.PHONY: deskew-cones
deskew-cones: $(DESKEW_RESULTS)/cones.tcl $(DESKEW_RESULTS)/cones_start.tcl

# The new logic is repaired on the placement's estimate to these margins
# (ns), which leave room for the difference to sign-off's extraction
DESKEW_SETUP_MARGIN = 0.5
DESKEW_HOLD_MARGIN = 0.1

# New nets longer than this (um) are buffered. At the top the bands' read
# pointers and writer copies lie up to 1.1 mm from the read condition's
# register, and a sg13g2_nor3_1 of the first layout drove that wire with a
# delay of 2.8 ns, 0.29 ns short of setup.
DESKEW_WIRE_LENGTH = 300

# Rounds of sizing up the new cells on touched paths short of the margin.
# The flow's repair, held off the start cells, resized one new cell at the
# top and left the new read-issue logic 0.19 ns short of setup at sign-off.
DESKEW_SIZE_ROUNDS = 4

# Start nets that the new cells take over the kit's fanout limit give the
# new cells a buffer of their own
DESKEW_MAX_FANOUT = 8
DESKEW_FANOUT_BUFFER = sg13g2_buf_2

# Carry the patched cones into the released layout, sweep the dead gates,
# place the new cells with every other cell fixed, route incrementally,
# repair antennas and fill
$(DESKEW_RESULTS)/6_deskew_routed.odb: $(DESKEW_START)/6_final.odb $(DESKEW_RESULTS)/cones.tcl $(DESKEW_RESULTS)/cones_start.tcl $(DESKEW_TARGETS) $(DESKEW_SCRIPT) $(PROJECT)/flow/scripts/eco_touched.tcl $(PROJECT)/flow/deskew.mk
	cp $(DESKEW_START)/6_final.sdc $(DESKEW_RESULTS)/6_1_fill.sdc
	cp $(DESKEW_START)/6_final.sdc $(DESKEW_RESULTS)/6_final.sdc
	$(DESKEW_ORFS) run RUN_SCRIPT=$(DESKEW_SCRIPT) RUN_LOG_NAME_STEM=6_deskew \
	  DESKEW_START_ODB=$(DESKEW_START)/6_final.odb DESKEW_START_SPEF=$(DESKEW_START)/6_final.spef \
	  DESKEW_CONES=$(DESKEW_RESULTS)/cones.tcl DESKEW_CONES_START=$(DESKEW_RESULTS)/cones_start.tcl DESKEW_TARGETS=$(DESKEW_TARGETS) \
	  DESKEW_SETUP_MARGIN=$(DESKEW_SETUP_MARGIN) DESKEW_HOLD_MARGIN=$(DESKEW_HOLD_MARGIN) DESKEW_WIRE_LENGTH=$(DESKEW_WIRE_LENGTH) \
	  DESKEW_MAX_FANOUT=$(DESKEW_MAX_FANOUT) DESKEW_FANOUT_BUFFER=$(DESKEW_FANOUT_BUFFER) DESKEW_SIZE_ROUNDS=$(DESKEW_SIZE_ROUNDS) < /dev/null

# Fill the routed database in a session of its own
$(DESKEW_RESULTS)/6_1_fill.odb: $(DESKEW_RESULTS)/6_deskew_routed.odb $(PROJECT)/flow/scripts/eco_deskew_fill.tcl $(PROJECT)/flow/scripts/eco_touched.tcl
	$(DESKEW_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_deskew_fill.tcl RUN_LOG_NAME_STEM=6_deskew_fill \
	  < /dev/null

# Final report, netlist, DEF and GDS of the ECO's database
$(DESKEW_RESULTS)/6_final.gds: $(DESKEW_RESULTS)/6_1_fill.odb
	$(DESKEW_ORFS) do-6_report do-gds
