# Top after global placement

# Drop the column regions and close the channels again
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# The deskew reader needs no pull-back into the east column after global
# placement, since its lane holds every one of its cells there.

# Bring registers back to their logic where their input is the tight side.
# Placed by wire length alone, a register sits anywhere between the gate
# that feeds it and its loads, since its one input net and its output net
# weigh alike, and fixed loads such as a partition's pins pull it to them.
# Its input gate then drives a long, slow net into it while its output has
# slack to spare. A register whose input gate lies more than 300 um away,
# whose input has less than 1 ns of setup slack on this placement, and
# whose output has 2 ns more and at least 1 ns, moves with that gate, where
# the gate drives it alone, to the gate's own inputs' drivers. The long net
# is then the register's output, which the placement repair buffers. The
# east column's units stay in the lanes that their regions gave them.
proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set moved_registers 0
set farthest 0
set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst isFixed]} continue
  if {[info exists ::east_members] && [dict exists $::east_members $inst]} continue
  set data [$inst findITerm D]
  set output [$inst findITerm Q]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set gate [::driver_of [$data getNet]]
  if {$gate eq "" || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) < 300 * $dbu} continue
  set name [$inst getName]
  set sta_name [string map {\\ {}} $name]
  set data_slack [get_property [get_pins $sta_name/D] slack_max]
  set output_slack [get_property [get_pins $sta_name/Q] slack_max]
  if {$data_slack eq "" || $output_slack eq "" || $data_slack >= 1.0 || $output_slack < max(1.0, $data_slack + 2.0)} continue
  # The gate moves along where it drives the register alone
  set movers [list $inst]
  set target [list $gate_x $gate_y]
  if {[llength [[$data getNet] getITerms]] == 2} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [::driver_of [$iterm getNet]]
      if {$source eq "" || [[$source getMaster] isBlock]} continue
      lassign [$source getLocation] source_x source_y
      incr sum_x $source_x
      incr sum_y $source_y
      incr count
    }
    if {$count > 0} {
      set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      lappend movers $gate
    }
  }
  set distance [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu)}]
  lappend moves [list $movers $target]
  puts [format "Register moves: %s by %.0f um, input slack %.3f ns, output slack %.3f ns" $name $distance $data_slack $output_slack]
  incr moved_registers
  set farthest [expr {max($farthest, $distance)}]
}
foreach move $moves {
  lassign $move movers target
  foreach mover $movers {
    $mover setLocation {*}$target
  }
}
puts [format "Register moves: %d registers moved back to their logic, up to %.0f um" $moved_registers $farthest]

source [file join [file dirname [info script]] channels.tcl]

# Return the scan flops that timing-driven placement upsized, so that the
# stitch below takes every one of them; repair sizes them again later.
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set family [regsub {_[0-9]+$} $::env(SCAN_FLOP) {}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${family}_* $master] && $master ne $::env(SCAN_FLOP)} {
    $inst swapMaster $scan_master
  }
}

# Stitch the scan chains on the final global placement. Placed without its
# pins, the top's logic lands anywhere, and chains stitched on that pull
# registers of the west column across the die to the east column.
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

# Join the new buffers to the supplies
global_connect
