# Antenna diodes beside the gates that timing repair put on partition outputs

# The diodes of the global-route hook stand by the loads that were there
# before this stage's timing repair; its delay cells and buffers on
# partition outputs get their own here, and are routed incrementally.
source $::env(FLOW_ROOT)/scripts/partition_diodes.tcl
global_route -start_incremental
set count [::partition_load_diodes repair_diode $::env(DIODE_REACH)]
puts "Antenna: $count diodes beside repair cells on partition outputs"
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
