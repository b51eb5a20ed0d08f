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
# With the placed clock trunk, the channel between u_band1 and u_band2 is
# closed to every cell but the east clock branch's, which the trunk script
# puts on its rows itself.
set clock_channel [expr {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)}]
set bottom [$core yMin]
set index 0
foreach box [concat $boxes [list ""]] {
  set top [expr {$box eq "" ? [$core yMax] : [$box yMin]}]
  set area [list [[lindex $boxes 0] xMin] $bottom [[lindex $boxes 0] xMax] $top]
  set hard [expr {$clock_channel && $index == 2}]
  foreach blockage [$block getBlockages] {
    set old [$blockage getBBox]
    if {$hard && ![$blockage isSoft] && [list [$old xMin] [$old yMin] [$old xMax] [$old yMax]] eq $area} {
      set hard -1
    }
  }
  if {$top > $bottom && $hard >= 0} {
    set blockage [odb::dbBlockage_create $block {*}$area]
    if {!$hard} {
      $blockage setSoft
    }
  }
  incr index
  if {$box ne ""} {
    set bottom [$box yMax]
  }
}
