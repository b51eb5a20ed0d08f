# Reset synchroniser placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Fix the reset synchroniser's flops in the west column, in the channel
# between u_band1 and u_band2. From there the released reset reaches every
# band's rst_n within the band's 3.0 ns budget, and the east column within
# the cycle. From the SW corner u_band3 is out of reach.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdm_demod"} {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
set lower [lindex [lindex [lsort -integer -index 0 $partitions] 1] 1]
set middle [expr {[[$lower getBBox] yMax] + round($::env(PARTITION_CHANNEL) * $dbu / 2)}]
set wanted [expr {[$core xMin] + round($::env(RESET_SYNC_X) * $dbu)}]
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $middle && $middle < [$box yMax] && [$box xMin] <= $wanted && $wanted < [$box xMax]} {
    set row $candidate
  }
}
set site_width [[$row getSite] getWidth]
set x [expr {[$core xMin] + ($wanted - [$core xMin]) / $site_width * $site_width}]
foreach inst [$block getInsts] {
  if {![string match u_rst_sync.* [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  puts "Reset synchroniser [$inst getName] at ([expr {$x / double($dbu)}], [expr {[lindex [$row getOrigin] 1] / double($dbu)}])"
  set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
}
