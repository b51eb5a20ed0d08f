# Routing and finishing settings

# Fill with plain filler cells only, because the decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Level hook ahead of global routing, where the level has one
export PRE_GLOBAL_ROUTE_TCL = $(wildcard $(LEVEL_DIR)/pre_global_route.tcl)

# Level hook after global routing and its repairs, where the level has one
export POST_GLOBAL_ROUTE_TCL = $(wildcard $(LEVEL_DIR)/post_global_route.tcl)
# A gate on a partition output with no diode within this reach (um) gets one
# beside it (flow/scripts/partition_diodes.tcl)
export DIODE_REACH = 10
