# Demodulator partition

export DESIGN_NAME = cdm_demod
export DESIGN_NICKNAME = cdm_demod
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_ROOT)/cdm_demod

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/demod/*.sv))
export SDC_FILE = $(WORK_HOME)/flow.sdc
export FLOW_SDC_PARTS = $(PROJECT_ROOT)/constraints/cdm_demod/clock.sdc \
                        $(PROJECT_ROOT)/constraints/cdm_demod/interface.sdc

# Floorplan: two SRAMs along the north edge; the core is sized for 52% from trial synthesis
export DIE_AREA = 0 0 1530.72 756.0
export CORE_AREA = 20.16 15.12 1510.56 740.88
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_EDGE_GAP = 22
export MACRO_SPACING = 40
export MACRO_PIN_HALO = 10
# Cut the rows beside and between the SRAMs too: the strips are too narrow to use.
export MACRO_SIDE_HALO = 24
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# Scan: four chains through every flop
export SCAN_CHAINS = 4
export SCAN_FLOP = sg13g2_sdfrbp_1

# Placement
export PLACE_DENSITY = 0.62

# Sign-off modes, each a list of constraint files read in order
CONSTRAINTS = $(PROJECT_ROOT)/constraints/cdm_demod
export MODES = func scan_shift bist
export SDC_func = $(CONSTRAINTS)/clock.sdc $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/interface.sdc
export SDC_scan_shift = $(CONSTRAINTS)/scan_shift.sdc $(CONSTRAINTS)/interface.sdc
export SDC_bist = $(CONSTRAINTS)/clock.sdc $(CONSTRAINTS)/bist.sdc $(CONSTRAINTS)/interface.sdc

# Clock tree, routing and finishing
include $(FLOW_ROOT)/cts.mk $(FLOW_ROOT)/route.mk
