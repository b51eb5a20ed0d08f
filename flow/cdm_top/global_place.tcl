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

# Bring the east column's cells back into that column. Free in global
# placement, the deskew reader's frame length registers and their compare
# followed the configuration parser's bus into the west column, and the
# freshness path crossed the die twice, 1.3 ns short at placement (top-r7).
# Each such cell goes to the column's west edge at its height, spread over
# 40 um, for detailed placement to legalize.
if {[info exists ::regions_side]} {
  set moved 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {inst side} $::regions_side {
    if {$side <= 0 || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= $::regions_east_edge} continue
    $inst setLocation [expr {$::regions_east_edge + ($moved % 8) * 5 * $dbu}] $y
    incr moved
  }
  puts "Regions: $moved cells of the east column's units moved back into it"
}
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
