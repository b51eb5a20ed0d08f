# Worst paths by module

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# Time a built tree as propagated, so that port budgets follow it
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
foreach part $::env(CHECK_SDC) {
  source $part
}
estimate_parasitics -placement

# Report the worst setup and hold slack over both corners
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# List the worst path to each failing endpoint with its module, start and slack
set count 0
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set module [join [lrange [split $end .] 0 end-1] .]
  if {$module eq ""} {
    set module (partition)
  }
  if {![dict exists $worst $module]} {
    dict set worst $module [list $slack $start $end 0]
  }
  dict set worst $module [lreplace [dict get $worst $module] 3 3 [expr {[lindex [dict get $worst $module] 3] + 1}]]
  incr count
}
puts "Failing endpoints: $count"
puts [format "%-40s %8s %6s  %s -> %s" module slack count start end]
dict for {module entry} $worst {
  lassign $entry slack start end number
  puts [format "%-40s %8.3f %6d  %s -> %s" $module $slack $number $start $end]
}
