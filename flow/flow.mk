# Flow driver

LEVEL ?= cdm_demod
FLOW_VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow
CORES ?= 8
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LEVEL_WORK = $(PROJECT)/build/flow/$(LEVEL)
LEVEL_RESULTS = $(LEVEL_WORK)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)

# Run ORFS with eight threads, or four beside another run
ORFS = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile -f $(PROJECT)/flow/stages.mk \
	DESIGN_CONFIG=$(PROJECT)/flow/$(LEVEL)/config.mk FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(LEVEL_WORK) NUM_CORES=$(CORES)

# Stages of ORFS, each restarting from the first one whose inputs changed
STAGES = synth floorplan global_place place cts grt route finish generate_abstract paths worst-paths latency picture
.PHONY: $(STAGES) ci-checks
$(STAGES) ci-checks:
	$(ORFS) $@

# CI: the partition through global placement, then its checks
.PHONY: ci-place
ci-place: ci-checks floorplan-check

# Floorplan and scan targets on the placed design
.PHONY: floorplan-check
floorplan-check: global_place
	LEVEL=$(LEVEL) FLOW_CONFIG=$(PROJECT)/flow/$(LEVEL)/config.mk \
	  CHECK_ODB=$(LEVEL_RESULTS)/3_3_place_gp.odb \
	  python3 $(PROJECT)/scripts/check_floorplan.py

# Early sign-off of the constraints on the placed design
.PHONY: early
early: global_place
	cd $(PROJECT) && signoff run signoff/$(LEVEL).toml --early $(LEVEL_RESULTS)/3_3_place_gp.odb $(SIGNOFF_ARGS)

# Partition abstract for the top: LEF and one Liberty view per corner, each
# written in a session of its own so that no view mixes corners, and each
# with a library name of its own, so that the flow can load two corners.
ABSTRACT_SOURCE ?= 6_final
.PHONY: abstract
abstract:
	for corner in slow typ fast; do \
	  $(ORFS) partition_view ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner || exit 1; \
	done

# Early sign-off of the constraints on the synthesized netlist, for a level
# that CI does not place
.PHONY: early-synth
early-synth:
	$(ORFS) netlist
	cd $(PROJECT) && signoff run signoff/$(LEVEL).toml --early $(LEVEL_RESULTS)/1_2_yosys.v $(SIGNOFF_ARGS)

# Any other ORFS target, e.g. make -f flow/flow.mk orfs-clean_place
orfs-%:
	$(ORFS) $*

# Post-route ECO of the routed level
include $(PROJECT)/flow/eco.mk

# Functional ECO on a level's final layout, for a change of function after a release
include $(PROJECT)/flow/functional_eco.mk
