# Fill of a functional ECO's layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_functional_routed.odb

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the patched registers' data pins on the flow's own extraction
set ::clock_tree_built 1
foreach sdc $::env(SDC_func) {
  source $sdc
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_functional.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_functional.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_functional.spef
source $::env(RESULTS_DIR)/6_functional_checks.tcl
source [file join [file dirname [info script]] eco_touched.tcl]
report_touched after
exit
