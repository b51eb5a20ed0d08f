# Shared flow settings

export PLATFORM = ihp-sg13g2
export FLOW_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Corners: slow for setup, fast for hold
export CORNERS = slow fast
# The SRAM's LEF as the flow reads it: a run-time copy whose gate areas carry
# the SRAM's own metal behind each pin, so that the flow's antenna check and
# repair judge the kit's cumulative rule (scripts/sram_antenna_lef.py)
export SRAM_LEF = $(PROJECT_ROOT)/build/lef/$(SRAM).lef
export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_GDS += $(SRAM_HOME)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS += $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export MAKE_TRACKS = $(FLOW_ROOT)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/scripts/fastroute.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/scripts/tapcell.tcl

# Scan: swap the flops before the grid, stitch them once placed
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/global_connect.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
