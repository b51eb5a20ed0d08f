# Clock adjustments and timing repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_measure.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement

# Return the registers' clock latencies at the slow corner, in ns
proc ::slow_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $pin [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $found
}

# Return the rising clock arrival at the slow corner on a pin, in ns
proc ::slow_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get [lindex [dict values $times] 0] slow] * 1e9}]
}

# Split the loads of any tree buffer that drives more than CTS_CLUSTER_SIZE,
# in groups by position, each behind a copy of that buffer. The tree builder
# leaves out a level where the H-tree's segment is shorter than its unit,
# and the top's first buffer of a gated branch drove 32 buffers.
set limit $::env(CTS_CLUSTER_SIZE)
set index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $limit} continue
  set loads [lsort -integer -index 2 $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set split [odb::dbInst_create $block [$inst getMaster] clksplit_$index]
    set split_net [odb::dbNet_create $block clksplit_net_$index]
    $split_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    [$split findITerm A] connect $net
    [$split findITerm X] connect $split_net
    $split setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $split setPlacementStatus PLACED
    incr index
  }
  puts "Clock: [$inst getName] drove [llength $loads] loads, now $groups buffers"
}
if {$index > 0} {
  global_connect
  estimate_parasitics -placement
}

set latencies [::slow_latencies]
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "Clock: %d registers, mean %.3f, earliest %.3f, latest %.3f ns at slow" [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Build the trunk above the taps that the pre-tree hook set up
set here [file dirname [info script]]
if {[info exists ::trunk_blocks]} {
  if {[catch {source $here/clock_trunk.tcl} message]} {
    puts $::errorInfo
    error $message
  }
}

# Hang the SRAMs and partitions on their taps, and pad the early registers,
# in the order that CLOCK_MACROS_LAST gives. With the macros last, their
# taps aim at the registers' mean after padding, which the partitions'
# registers missed by 0.4 ns when the top's macros came first.
if {[info exists ::env(CLOCK_MACROS_LAST)] && $::env(CLOCK_MACROS_LAST)} {
  source $here/clock_pads.tcl
  set values [dict values [::slow_latencies]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  source $here/clock_macros.tcl
} else {
  source $here/clock_macros.tcl
  source $here/clock_pads.tcl
}

# Read the constraints again now that the tree is built, so that port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach part $::env(FLOW_SDC_PARTS) {
  source $part
}
estimate_parasitics -placement

# Delay the sample inputs, now that the tree's latencies are known
if {[info exists ::env(SAMPLE_DELAY_PORTS)]} {
  source $here/sample_delay.tcl
}
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
