# Channel blockages

# Keep the placer out of the channels between, above and below the
# partitions, which carry only test and BIST wires. Left open, they filled
# with the channelizer's adders, 300 to 500 um east of its registers. The
# blockages are soft, so that repair can still put buffers there.
source [file join [file dirname [info script]] .. scripts east_channel.tcl]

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

# Keep the three rows at the middle of the channel between the two
# partitions named in CLOCK_EAST_CHANNEL for the east clock branch. Other
# cells keep out of them, and the trunk script puts its buffers on them
# itself.
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  set middle [::east_channel_middle $block]
  set kept {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $middle - [$box dy] && [$box yMin] < $middle + [$box dy]} {
      lappend kept [$box yMin] [$box yMax]
    }
  }
  set area [list [[lindex $boxes 1] xMin] [tcl::mathfunc::min {*}$kept] [[lindex $boxes 1] xMax] [tcl::mathfunc::max {*}$kept]]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $area} {
      set found 1
    }
  }
  if {!$found} {
    odb::dbBlockage_create $block {*}$area
  }
}
