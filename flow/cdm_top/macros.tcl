# Top macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Sort the hardened partitions and the SRAMs by name
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams [list [$inst getName] $inst]
  } else {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -index 0 $partitions]
set srams [lsort -index 0 $srams]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}

# Stack the partitions from u_band0 at the south, unrotated
set x [expr {round($::env(PARTITION_X) * $dbu)}]
set y [expr {round($::env(PARTITION_Y) * $dbu)}]
foreach entry $partitions {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Partition [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) R0"
  set y [expr {$y + [[$inst getMaster] getHeight] + round($::env(PARTITION_CHANNEL) * $dbu)}]
}

# Stand the output-buffer SRAMs along the east edge, turned so that their
# pins face west, with a gap at mid height for the AXI pins
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap [expr {round($::env(SRAM_AXI_GAP) * $dbu / 2)}]
lassign $srams lower upper
foreach {entry y_of} [list $lower below $upper above] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set width [$master getHeight]
  set height [$master getWidth]
  set x [expr {[$core xMax] - round($::env(SRAM_EAST_GAP) * $dbu) - $width}]
  set x [expr {$x - $x % 10}]
  if {$y_of eq "below"} {
    set y [expr {$middle - $gap - $height}]
  } else {
    set y [expr {$middle + $gap}]
  }
  set y [expr {$y - $y % 10}]
  $inst setOrient R270
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "SRAM [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) R270"
}

# Keep the placer out of the channels
source [file join [file dirname [info script]] channels.tcl]
