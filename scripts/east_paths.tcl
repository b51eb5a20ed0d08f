# Setup paths between east column units

# Run through the flow, which sets the platform and the level's settings:
#   make -f flow/flow.mk orfs-run LEVEL=cdm_top RUN_SCRIPT=$PWD/scripts/east_paths.tcl \
#     RUN_LOG_NAME_STEM=east_paths CHECK_ODB=DATABASE
# A path's wire-buffer delay is the delay of the buffers on it, each with
# the wire that it drives. Parasitics are the placement estimate.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
foreach part $::env(SDC_func) {
  source $part
}
estimate_parasitics -placement
puts "East paths: $::env(CHECK_ODB), clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

# Collect each east unit's registers and their data pins
set east_units {u_deskew_reader u_merger u_out_buffer u_packetizer u_axis_out}
set cells {}
set ends {}
foreach cell [all_registers -cells] {
  if {[regexp {^\\?(u_[a-z_]+)[.\\]} [get_full_name $cell] -> unit] && $unit in $east_units} {
    dict lappend cells $unit $cell
  }
}
foreach pin [all_registers -data_pins] {
  if {[regexp {^\\?(u_[a-z_]+)[.\\]} [get_full_name $pin] -> unit] && $unit in $east_units} {
    dict lappend ends $unit $pin
  }
}
foreach unit $east_units {
  if {![dict exists $cells $unit] || ![dict exists $ends $unit]} {
    error "East paths: no register of $unit found"
  }
}

# Sum the delay of the buffers on a path, each from its input to the next pin
proc ::wire_buffer_delay {path} {
  set points [get_property $path points]
  set total 0.0
  set stages 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output"} continue
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {![string match sg13g2_buf_* $master]} continue
    set next [lindex $points [expr {min($index + 1, [llength $points] - 1)}]]
    set input [lindex $points [expr {$index - 1}]]
    set total [expr {$total + [get_property $next arrival] - [get_property $input arrival]}]
    incr stages
  }
  return [list $total $stages]
}

# Find the worst path into each register of one east unit from each other one
set rows {}
foreach from $east_units {
  foreach to $east_units {
    if {$from eq $to} continue
    foreach path [find_timing_paths -path_delay max -from [dict get $cells $from] -to [dict get $ends $to] \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      lassign [::wire_buffer_delay $path] buffered stages
      lappend rows [list [get_property $path slack] $buffered $stages $from $to \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {[llength $rows] == 0} {
  error "East paths: no path between two east units"
}
puts "East paths: [llength $rows] endpoints and start units"

# List the worst slacks and the most wire-buffer delay
foreach {title index order} {"worst slack" 0 -increasing "most wire-buffer delay" 1 -decreasing} {
  puts [format "%8s %8s %6s  start -> end, %s" slack buffers stages $title]
  foreach row [lrange [lsort -real $order -index $index $rows] 0 9] {
    lassign $row slack buffered stages from to start end
    puts [format "%8.3f %8.3f %6d  %s -> %s" $slack $buffered $stages $start $end]
  }
}

# Summarize by pair of units
set pairs {}
foreach row $rows {
  lassign $row slack buffered stages from to
  set key "$from -> $to"
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack 0.0 0]
  }
  lassign [dict get $pairs $key] count worst_slack worst_buffered over
  dict set pairs $key [list [incr count] [expr {min($worst_slack, $slack)}] [expr {max($worst_buffered, $buffered)}] \
    [expr {$over + ($buffered > 0.5)}]]
}
puts [format "%-34s %6s %8s %8s %6s" units paths slack buffers "> 0.5"]
set over 0
dict for {key entry} $pairs {
  puts [format "%-34s %6d %8.3f %8.3f %6d" $key {*}$entry]
  incr over [lindex $entry 3]
}
puts "East paths: $over paths with more than 0.5 ns in wire buffers"
