# Column regions for global placement

# Keep each unit of the west column in its column while the placer spreads
# the cells, and the east column's units in their lanes (east_column.tcl).
# Without regions, the placer's straight-line wire model sees no cost in
# crossing a partition, and it put most of the configuration parser and
# part of the channelizer in the east column, where their nets detour round
# the partitions. The regions are removed again after global placement, so
# that repair and legalisation can use the channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_SIDE_HALO) * $dbu)}]
set west_units {u_channelizer u_cfg_parser u_link_rx u_bist_ctrl u_rst_sync}
set east_units {u_deskew_reader u_merger u_out_buffer u_packetizer u_axis_out}

# Start again from no regions, since both placement steps run this
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Find the partitions' span across the die
set left [$core xMax]
set right [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set left [expr {min($left, [[$inst getBBox] xMin])}]
  set right [expr {max($right, [[$inst getBBox] xMax])}]
}

# Seed the sides from the units' named cells, the partitions' pins and the ports
set side {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^\\?(u_[a-z_]+)[.\\]} [$inst getName] -> unit]} {
    if {$unit in $west_units} {
      dict set side $inst -1
    } elseif {$unit in $east_units} {
      dict set side $inst 1
    }
  }
}
set middle [expr {($left + $right) / 2}]
proc ::term_side {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] < $::regions_middle) ? -1 : 1}]
  }
  return 0
}
set ::regions_middle $middle

# Spread the sides over the unnamed cells, each taking the side of most of
# its neighbours on nets of up to 40 pins
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
  set fixed 0
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {[string match smp_* $name]} { incr fixed -1 }
    if {[string match m_axis_* $name]} { incr fixed 1 }
  }
  foreach iterm [$net getITerms] {
    incr fixed [::term_side $iterm]
  }
  lappend nets [list $net $fixed]
}
for {set pass 0} {$pass < 30} {incr pass} {
  set votes {}
  foreach entry $nets {
    lassign $entry net fixed
    set sum $fixed
    set free {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $side $inst]} {
        incr sum [dict get $side $inst]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend free $inst
      }
    }
    foreach inst $free {
      dict incr votes $inst [expr {$sum > 0 ? 1 : ($sum < 0 ? -1 : 0)}]
    }
  }
  set added 0
  dict for {inst vote} $votes {
    if {$vote != 0 && ![dict exists $side $inst]} {
      dict set side $inst [expr {$vote > 0 ? 1 : -1}]
      incr added
    }
  }
  if {$added == 0} break
}

# Keep the sides and the east column's edge for the step after global
# placement, which brings the east column's cells back into that column
set ::regions_side $side
set ::regions_east_edge [expr {$right + $halo}]

# Take out the channels' blockages while the regions hold the cells, since
# the placer counts them against every region's area, and the kept clock
# rows can leave a lane too small for its cells (GPL-0301). The step after
# global placement puts them back.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Hold the east column's units in their lanes
source [file join [file dirname [info script]] east_column.tcl]

# Put every other cell with the west side into the west column's region
set bottom [$core yMin]
set top [$core yMax]
set boxes [dict create -1 [list [$core xMin] $bottom [expr {$left - $halo}] $top] 1 [list [expr {$right + $halo}] $bottom [$core xMax] $top]]
set names [dict create -1 west_column 1 east_column]
set area [dict create -1 0 1 0]
set count [dict create -1 0 1 0]
foreach key {-1} {
  set region [odb::dbRegion_create $block [dict get $names $key]]
  odb::dbBox_create $region {*}[dict get $boxes $key]
  dict set groups $key [odb::dbGroup_create $region [dict get $names $key]]
}
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
  if {[dict exists $::east_members $inst]} continue
  if {![dict exists $side $inst]} {
    incr loose
    dict set side $inst -1
  }
  set key [dict get $side $inst]
  if {$key > 0} continue
  [dict get $groups $key] addInst $inst
  dict set area $key [expr {[dict get $area $key] + [$master getWidth] * double([$master getHeight])}]
  dict incr count $key
}
foreach key {-1} {
  lassign [dict get $boxes $key] x0 y0 x1 y1
  puts [format "Regions: %s holds %d cells, %.0f um2 of %.0f um2 (%.1f%%)" [dict get $names $key] [dict get $count $key] \
    [expr {[dict get $area $key] / $dbu / $dbu}] [expr {($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}] \
    [expr {100.0 * [dict get $area $key] / (($x1 - $x0) * double($y1 - $y0))}]]
}
puts "Regions: $loose cells with no side put in the west column"
