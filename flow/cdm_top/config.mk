# Top level with the four partitions

export DESIGN_NAME = cdm_top
export DESIGN_NICKNAME = cdm_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_ROOT)/cdm_top

# The partition comes in as its abstract: LEF and one Liberty view per corner.
# Before the abstract exists (as in CI) synthesis reads the partition's RTL
# and keeps the partition a black box.
PARTITION ?= $(PROJECT_ROOT)/build/flow/cdm_demod/results/ihp-sg13g2/cdm_demod/eco
ifneq ($(wildcard $(PARTITION)/cdm_demod_slow.lib),)
export ADDITIONAL_LEFS += $(PARTITION)/cdm_demod.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION)/cdm_demod_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION)/cdm_demod_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION)/cdm_demod_typ.lib
export ADDITIONAL_LIBS += $(PARTITION)/cdm_demod_typ.lib
export ADDITIONAL_GDS += $(PARTITION)/6_final.gds
export BLOCK_CLOCK_FILES = $(PARTITION)/cdm_demod_slow_clock.tcl $(PARTITION)/cdm_demod_fast_clock.tcl
PARTITION_RTL =
else
PARTITION_RTL = $(PROJECT_ROOT)/rtl/demod/demod_pkg.sv $(filter-out %/demod_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/demod/*.sv)))
endif

# Synthesis: the top's own RTL, the partition as a black box
export VERILOG_FILES = $(PARTITION_RTL) \
                       $(PROJECT_ROOT)/rtl/common/bist_engine.sv \
                       $(PROJECT_ROOT)/rtl/common/clk_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/rst_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/sram_2p_256x32.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = cdm_demod
export SDC_FILE = $(WORK_HOME)/flow.sdc
export FLOW_SDC_PARTS = $(PROJECT_ROOT)/constraints/cdm_top/clock.sdc \
                        $(PROJECT_ROOT)/constraints/cdm_top/flow.sdc \
                        $(PROJECT_ROOT)/constraints/cdm_top/interface.sdc

# Floorplan: partitions stacked with 49.14 um channels (13 rows) between a
# west column of 250 um and an east column of 330 um. Narrower columns
# overflow in global routing, the west one at mid height beside the
# channelizer and the east one beside the SRAMs.
export DIE_AREA = 0 0 2130.24 3280
export CORE_AREA = 10.08 7.56 2120.64 3269.7
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PARTITION_X = 260.16
export PARTITION_Y = 52.92
export PARTITION_CHANNEL = 49.14
export SRAM_EAST_GAP = 5
export SRAM_AXI_GAP = 80
export MACRO_PIN_HALO = 10
export MACRO_SIDE_HALO = 10
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_TAPCELL_TCL = $(LEVEL_DIR)/reset_sync.tcl
export RESET_SYNC_X = 80

# Scan: four chains of the top's own flops; the synchroniser's first stage stays plain
export SCAN_CHAINS = 4
export SCAN_FLOP = sg13g2_sdfrbp_1
export SCAN_SYNC_PATTERN = *u_rst_sync*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/regions.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl

# Placement: the regions hold the west column's units at about 30%, and the
# target keeps the channelizer spread out to leave global routing room
# beside it
export PLACE_DENSITY = 0.50

# East column lanes, each sized to hold its units at 40% of its area, 10
# points under the target, so that no bin packs dense enough to overflow
# and the repair and clock buffers find room
export EAST_DENSITY = 0.40
# The port lane reaches this far (um) past the outermost read pins
export EAST_PIN_REACH = 20

# Place by wire length alone. The timing-driven mode keeps the buffers of
# its trial repairs, which belong to no column's region, and with them in
# the channels global placement diverges.
export GPL_TIMING_DRIVEN = 0

export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/detail_place.tcl

# Repair slew and load to half their limits. The BIST result and request
# nets run from the west column round the partitions to the east column,
# and routed they carry over twice the load that the repair's estimate
# allows for.
export CAP_MARGIN = 50
export SLEW_MARGIN = 50

# Sign-off modes, each a list of constraint files read in order
CONSTRAINTS = $(PROJECT_ROOT)/constraints/cdm_top
export MODES = func scan_shift bist
export SDC_func = $(CONSTRAINTS)/clock.sdc $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/interface.sdc
export SDC_scan_shift = $(CONSTRAINTS)/scan_shift.sdc $(CONSTRAINTS)/interface.sdc
export SDC_bist = $(CONSTRAINTS)/clock.sdc $(CONSTRAINTS)/bist.sdc $(CONSTRAINTS)/interface.sdc

# Clock tree, routing and finishing
include $(FLOW_ROOT)/cts.mk $(FLOW_ROOT)/route.mk
