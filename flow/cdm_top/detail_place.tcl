# Top setup repair at placement

# Repair setup on the legal placement, then legalize the new cells.
# repair_design builds the released reset's tree for load alone, from chains
# of small buffers that miss the recovery check, and the tree
# stage would start far behind.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Buffer nets longer than 800 um. The channelizer's registers sit by the
# many loads of their outputs in the narrow west column, far from the
# adders that feed them, and a small gate left to drive such a net alone
# sets the top's worst path.
set max_wire_length 800
repair_design -max_wire_length $max_wire_length -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
