# Channel blockages

# Keep the placer out of the channels between, above and below the
# partitions, which carry only test and BIST wires. Left open, they filled
# with the channelizer's adders, 300 to 500 um east of its registers. The
# blockages are soft, so that repair can still put buffers there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend boxes [$inst getBBox]
  }
}
set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
set bottom [$core yMin]
foreach box [concat $boxes [list ""]] {
  set top [expr {$box eq "" ? [$core yMax] : [$box yMin]}]
  if {$top > $bottom} {
    set blockage [odb::dbBlockage_create $block [[lindex $boxes 0] xMin] $bottom [[lindex $boxes 0] xMax] $top]
    $blockage setSoft
  }
  if {$box ne ""} {
    set bottom [$box yMax]
  }
}
