# Setup paths between east column units

# Run through the flow, which sets the platform and the level's settings:
#   make -f flow/flow.mk orfs-run LEVEL=cdm_top RUN_SCRIPT=$PWD/scripts/east_paths.tcl \
#     RUN_LOG_NAME_STEM=east_paths CHECK_ODB=DATABASE
# Each path's wire-buffer delay is the delay of the buffers on it that repair
# or synthesis put on a long wire, with the wire that each one drives.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
foreach part $::env(SDC_func) {
  source $part
}
if {[sta::network_is_linked] == 0} {
  error "East paths: the design is not linked"
}
if {[llength [all_registers]] == 0} {
  error "East paths: no registers found in $::env(CHECK_ODB)"
}
estimate_parasitics -placement
puts "East paths: $::env(CHECK_ODB), clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

# Collect the data pins of the east units' registers
set east_units {u_deskew_reader u_merger u_out_buffer u_packetizer u_axis_out}
set ends {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^\\?(u_[a-z_]+)[.\\]} [get_full_name $pin] -> unit] && $unit in $east_units} {
    lappend ends $pin
  }
}
if {[llength $ends] == 0} {
  error "East paths: no register of the east units found"
}

# Return a pin's unit
proc ::pin_unit {pin} {
  if {[regexp {^\\?(u_[a-z_]+)[.\\]} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return ""
}

# Sum the delay of the wire buffers on a path: a buffer's arc and the wire
# into the next pin
proc ::wire_buffer_delay {path} {
  set points [get_property $path points]
  set total 0.0
  set stages 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![string match sg13g2_buf_* $master]} continue
    set next [lindex $points [expr {min($index + 1, [llength $points] - 1)}]]
    set input [lindex $points [expr {$index - 1}]]
    set total [expr {$total + [get_property $next arrival] - [get_property $input arrival]}]
    incr stages
  }
  return [list $total $stages]
}

# Report the worst path into each east register from another east unit's register
set rows {}
foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_unit [::pin_unit $start]
  set end_unit [::pin_unit $end]
  if {$start_unit ni $east_units || $start_unit eq $end_unit} continue
  lassign [::wire_buffer_delay $path] buffered stages
  lappend rows [list [get_property $path slack] $buffered $stages [get_full_name $start] [get_full_name $end]]
}
puts "East paths: [llength $rows] endpoints reached from another east unit"
puts [format "%8s %8s %6s  %s" slack buffers stages "start -> end"]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  lassign $row slack buffered stages start end
  puts [format "%8.3f %8.3f %6d  %s -> %s" $slack $buffered $stages $start $end]
}
set over 0
foreach row $rows {
  if {[lindex $row 1] > 0.5} {
    incr over
  }
}
if {[llength $rows] == 0} {
  error "East paths: no path between two east units"
}
set worst [lindex [lsort -real -decreasing -index 1 $rows] 0]
puts [format "East paths: worst wire-buffer delay %.3f ns in %d stages, %s -> %s" {*}[lrange $worst 1 4]]
puts "East paths: $over paths with more than 0.5 ns in wire buffers"
