# Partition SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

# Find the SRAMs by master, SRAM 0 (FIFO words 0 to 255) first
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -index 0 $srams]
if {[llength $srams] != 2} {
  error "expected 2 SRAMs in the partition, found [llength $srams]"
}

# Put both along the north edge, pins facing south, bottoms on a row boundary
set gap [expr {round($::env(MACRO_EDGE_GAP) * $dbu)}]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
set x [expr {[$core xMin] + $gap}]
foreach entry $srams {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set height [$master getHeight]
  set rows [expr {([$core dy] - $height) / $row_height}]
  set y [expr {[$core yMin] + $rows * $row_height}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "SRAM [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) R0"
  set x [expr {$x + [$master getWidth] + $spacing}]
}
