# Clock taps ahead of the tree

# Gather the top's own clock sinks into tap groups, each behind a tap buffer
# of its own, and take the partitions' clk pins off the tree. The tree
# builder then makes only the local trees below the taps, and the post-tree
# hook builds the trunk, the equal arms and the trim chains above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# Return the sinks below a net, taking out the buffers that repair left on it
proc ::root_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend sinks {*}[::root_sinks $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set sinks [::root_sinks $root]
foreach iterm $sinks {
  $iterm disconnect
}

# Set the partitions' clk pins aside for the trunk, and group the top's own
# sinks by column, west or east of the partitions. The SW corner's few
# registers join the west column's tree, because behind a tap of their own
# their local tree is far shorter than the columns' and would need a long
# trim chain to meet the partitions' registers.
set ::trunk_blocks {}
set groups {}
set west_edge [expr {round($::env(PARTITION_X) * $dbu)}]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::trunk_blocks [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $east_edge || ($x >= $west_edge && $x - $west_edge > $east_edge - $x)} {
    dict lappend groups east $iterm
  } else {
    dict lappend groups west $iterm
  }
}

# Drive each group from a tap buffer at its centre
set master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
dict for {group members} $groups {
  set tap [odb::dbInst_create $block $master clktap_$group]
  set net [odb::dbNet_create $block clktap_net_$group]
  $net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$tap findITerm A] connect $root
  [$tap findITerm X] connect $net
  $tap setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $tap setPlacementStatus PLACED
  puts "Clock taps: $group group of [llength $members] sinks behind clktap_$group"
}
puts "Clock taps: [llength $::trunk_blocks] partition pins set aside for the trunk"
