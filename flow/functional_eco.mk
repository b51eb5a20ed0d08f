# Functional ECO on the final layout of a level

# The ECO starts from the timing ECO's layout (variant eco) and writes its
# own variant beside it, which the ECO's sign-off configuration reads
FUNCTIONAL_ECO_VARIANT ?= functional
FUNCTIONAL_ECO_START ?= $(LEVEL_WORK)/results/ihp-sg13g2/$(LEVEL)/eco
FUNCTIONAL_ECO_RESULTS = $(LEVEL_WORK)/results/ihp-sg13g2/$(LEVEL)/$(FUNCTIONAL_ECO_VARIANT)
FUNCTIONAL_ECO_SCRIPT = $(PROJECT)/flow/scripts/eco_functional.tcl

# The top's ECO is timed against the partition's ECO views
FUNCTIONAL_ECO_PARTITION ?= $(PROJECT)/build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/$(FUNCTIONAL_ECO_VARIANT)
FUNCTIONAL_ECO_ORFS = $(ORFS) FLOW_VARIANT=$(FUNCTIONAL_ECO_VARIANT) $(if $(filter cdm_top,$(LEVEL)),PARTITION=$(FUNCTIONAL_ECO_PARTITION))

# A copy of the sources with the change, whose RTL is read in the order of
# the level's configuration
FUNCTIONAL_ECO_SRC ?=
FUNCTIONAL_ECO_RTL_cdm_demod = $(sort $(wildcard $(FUNCTIONAL_ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(FUNCTIONAL_ECO_SRC)/rtl/demod/*.sv))
FUNCTIONAL_ECO_RTL_cdm_top = $(addprefix $(FUNCTIONAL_ECO_SRC)/rtl/common/,bist_engine.sv clk_gate.sv rst_sync.sv sram_2p_256x32.sv) \
                             $(sort $(wildcard $(FUNCTIONAL_ECO_SRC)/rtl/top/*.sv))
FUNCTIONAL_ECO_RTL = $(FUNCTIONAL_ECO_RTL_$(LEVEL))

# Registers whose next state the change alters and nets whose function it
# alters, one a line, and hand-written gates with the loads that move to them
FUNCTIONAL_ECO_TARGETS ?= $(PROJECT)/eco/$(LEVEL).targets

.PHONY: functional-eco-synth functional-eco-cones functional-eco functional-eco-inputs
functional-eco-synth: $(FUNCTIONAL_ECO_RESULTS)/1_2_yosys.v
functional-eco-cones: $(FUNCTIONAL_ECO_RESULTS)/cones.tcl $(FUNCTIONAL_ECO_RESULTS)/cones_start.tcl
functional-eco: $(FUNCTIONAL_ECO_RESULTS)/6_final.gds

# Refuse to start without the changed sources or the targets file
functional-eco-inputs:
	@test -n "$(FUNCTIONAL_ECO_SRC)" || { echo "functional ECO: FUNCTIONAL_ECO_SRC names no copy of the changed sources"; exit 1; }
	@test -n "$(strip $(FUNCTIONAL_ECO_RTL))" || { echo "functional ECO: no RTL of $(LEVEL) under $(FUNCTIONAL_ECO_SRC)"; exit 1; }
	@test -f $(FUNCTIONAL_ECO_TARGETS) || { echo "functional ECO: missing $(FUNCTIONAL_ECO_TARGETS)"; exit 1; }

# Synthesise the changed copy with the level's own settings. The top reads
# the partition as a black box from the start layout's views, whose ports
# the ECO keeps.
$(FUNCTIONAL_ECO_RESULTS)/1_2_yosys.v: $(FUNCTIONAL_ECO_RTL) | functional-eco-inputs
	$(ORFS) FLOW_VARIANT=$(FUNCTIONAL_ECO_VARIANT) $@ VERILOG_FILES="$(FUNCTIONAL_ECO_RTL)"

# Read the new netlist into a database, and write the cones of the
# registers and nets that the targets file names
$(FUNCTIONAL_ECO_RESULTS)/1_synth.odb: $(FUNCTIONAL_ECO_RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(FUNCTIONAL_ECO_VARIANT) $@ VERILOG_FILES="$(FUNCTIONAL_ECO_RTL)"

$(FUNCTIONAL_ECO_RESULTS)/cones.tcl: $(FUNCTIONAL_ECO_RESULTS)/1_synth.odb $(FUNCTIONAL_ECO_TARGETS) $(PROJECT)/flow/scripts/eco_cones.tcl
	$(ORFS) FLOW_VARIANT=$(FUNCTIONAL_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_cones.tcl RUN_LOG_NAME_STEM=6_functional_cones \
	  FUNCTIONAL_ECO_SYNTH_ODB=$< FUNCTIONAL_ECO_TARGETS=$(FUNCTIONAL_ECO_TARGETS) FUNCTIONAL_ECO_CONES=$@ FUNCTIONAL_ECO_CONE_TAG=patched

# and the same cones in the start layout's netlist, which the ECO reuses
# where they agree
$(FUNCTIONAL_ECO_RESULTS)/cones_start.tcl: $(LEVEL_RESULTS)/1_synth.odb $(FUNCTIONAL_ECO_TARGETS) $(PROJECT)/flow/scripts/eco_cones.tcl
	mkdir -p $(FUNCTIONAL_ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=$(FUNCTIONAL_ECO_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_cones.tcl RUN_LOG_NAME_STEM=6_functional_cones_start \
	  FUNCTIONAL_ECO_SYNTH_ODB=$< FUNCTIONAL_ECO_TARGETS=$(FUNCTIONAL_ECO_TARGETS) FUNCTIONAL_ECO_CONES=$@ FUNCTIONAL_ECO_CONE_TAG=start

# The new logic is repaired on the placement's estimate to these margins
# (ns), which leave room for the difference to sign-off's extraction
FUNCTIONAL_ECO_SETUP_MARGIN ?= 0.5
FUNCTIONAL_ECO_HOLD_MARGIN ?= 0.1

# New nets longer than this (um) are buffered. Synthesis sizes the new
# cells without wire, and a new cone can reach registers across the level.
FUNCTIONAL_ECO_WIRE_LENGTH ?= 300

# Rounds of sizing up the new cells on touched paths short of the margin,
# because the flow's repair, held off the start cells, stops at the worst
# endpoints in held logic
FUNCTIONAL_ECO_SIZE_ROUNDS ?= 4

# Start nets that the new cells take over the kit's fanout limit give the
# new cells a buffer of their own
FUNCTIONAL_ECO_MAX_FANOUT ?= 8
FUNCTIONAL_ECO_FANOUT_BUFFER ?= sg13g2_buf_2

# Carry the new cones into the start layout, sweep the dead gates, place
# the new cells with every other cell fixed, route incrementally and repair
# antennas
$(FUNCTIONAL_ECO_RESULTS)/6_functional_routed.odb: $(FUNCTIONAL_ECO_START)/6_final.odb $(FUNCTIONAL_ECO_RESULTS)/cones.tcl $(FUNCTIONAL_ECO_RESULTS)/cones_start.tcl $(FUNCTIONAL_ECO_TARGETS) \
                                                   $(FUNCTIONAL_ECO_SCRIPT) $(PROJECT)/flow/scripts/eco_touched.tcl $(PROJECT)/flow/scripts/eco_route.tcl $(PROJECT)/flow/functional_eco.mk
	cp $(FUNCTIONAL_ECO_START)/6_final.sdc $(FUNCTIONAL_ECO_RESULTS)/6_1_fill.sdc
	cp $(FUNCTIONAL_ECO_START)/6_final.sdc $(FUNCTIONAL_ECO_RESULTS)/6_final.sdc
	$(FUNCTIONAL_ECO_ORFS) run RUN_SCRIPT=$(FUNCTIONAL_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_functional \
	  FUNCTIONAL_ECO_START_ODB=$(FUNCTIONAL_ECO_START)/6_final.odb FUNCTIONAL_ECO_START_SPEF=$(FUNCTIONAL_ECO_START)/6_final.spef \
	  FUNCTIONAL_ECO_CONES=$(FUNCTIONAL_ECO_RESULTS)/cones.tcl FUNCTIONAL_ECO_CONES_START=$(FUNCTIONAL_ECO_RESULTS)/cones_start.tcl \
	  FUNCTIONAL_ECO_TARGETS=$(FUNCTIONAL_ECO_TARGETS) \
	  FUNCTIONAL_ECO_SETUP_MARGIN=$(FUNCTIONAL_ECO_SETUP_MARGIN) FUNCTIONAL_ECO_HOLD_MARGIN=$(FUNCTIONAL_ECO_HOLD_MARGIN) \
	  FUNCTIONAL_ECO_WIRE_LENGTH=$(FUNCTIONAL_ECO_WIRE_LENGTH) FUNCTIONAL_ECO_SIZE_ROUNDS=$(FUNCTIONAL_ECO_SIZE_ROUNDS) \
	  FUNCTIONAL_ECO_MAX_FANOUT=$(FUNCTIONAL_ECO_MAX_FANOUT) FUNCTIONAL_ECO_FANOUT_BUFFER=$(FUNCTIONAL_ECO_FANOUT_BUFFER) < /dev/null

# Fill the routed database in a session of its own
$(FUNCTIONAL_ECO_RESULTS)/6_1_fill.odb: $(FUNCTIONAL_ECO_RESULTS)/6_functional_routed.odb $(PROJECT)/flow/scripts/eco_functional_fill.tcl $(PROJECT)/flow/scripts/eco_touched.tcl
	$(FUNCTIONAL_ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_functional_fill.tcl RUN_LOG_NAME_STEM=6_functional_fill \
	  < /dev/null

# Final report, netlist, DEF and GDS of the ECO's database
$(FUNCTIONAL_ECO_RESULTS)/6_final.gds: $(FUNCTIONAL_ECO_RESULTS)/6_1_fill.odb
	$(FUNCTIONAL_ECO_ORFS) do-6_report do-gds
