# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach part $::env(FLOW_SDC_PARTS) {
  source $part
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
