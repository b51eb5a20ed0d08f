# Top setup repair at placement

# Repair setup on the legal placement, then legalize the new cells.
# repair_design builds the released reset's tree for load alone, from chains
# of small buffers that missed the recovery check by 1.8 ns, and the tree
# stage would start far behind.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
