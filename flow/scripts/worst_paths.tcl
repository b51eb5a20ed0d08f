# Worst setup paths of the functional mode at slow

# Load the level, on sign-off's parasitics where given
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
foreach part $::env(CHECK_SDC) { source $part }
if {$::env(CHECK_SPEF_DIR) ne ""} {
  foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    read_spef -corner $corner $::env(CHECK_SPEF_DIR)/$file
  }
  puts "Parasitics: SPEF from $::env(CHECK_SPEF_DIR)"
} elseif {[string match *grt* [file tail $::env(CHECK_ODB)]]} {
  estimate_parasitics -global_routing
  puts "Parasitics: global route estimate"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

# Write each path in full, one worst path to an endpoint
report_checks -path_delay max -corner slow -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 4 > $::env(PATHS_REPORT)
puts "Worst paths written to $::env(PATHS_REPORT)"
