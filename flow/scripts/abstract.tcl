# Partition timing view and abstract

# Load the chosen stage with its constraints, less the clock port's driving
# cell. The timing model would count that cell's delay into every arc,
# where the top drives the pin from its own tree.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ABSTRACT_SOURCE)
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set lines [split [read $source] "\n"]
close $source
set view [open $::env(RESULTS_DIR)/${stem}_view.sdc w]
foreach line $lines {
  if {[string match "set_driving_cell *" $line] && [string match "*get_ports {clk}*" $line]} continue
  puts $view $line
}
close $view
load_design $stem.odb ${stem}_view.sdc

# Time the routed block on its extracted parasitics, the placed one on estimates
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the one loaded corner's view and the abstract
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
