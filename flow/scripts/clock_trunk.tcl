# Clock trunk, arms, shared segment and trims

source [file join [file dirname [info script]] clock_measure.tcl]

set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set strong [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set stage_master [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)]
set step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set ::trunk_index 0

# Put buffers in series from a net through a list of points, one every
# step along the way and one at each point, and return the last net
proc ::repeat {net start points name {master ""}} {
  upvar 1 block block strong strong step step
  if {$master eq ""} {
    set master $strong
  }
  lassign $start x y
  set places {}
  foreach point $points {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend places [list [expr {$x + ($next_x - $x) * $index / $count}] [expr {$y + ($next_y - $y) * $index / $count}]]
    }
    lassign $point x y
  }
  foreach place $places {
    set inst [odb::dbInst_create $block $master ${name}_$::trunk_index]
    set output [odb::dbNet_create $block ${name}_net_$::trunk_index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    set net $output
    incr ::trunk_index
  }
  return $net
}


# Take out what the tree builder put between the pin and the taps
set taps {}
proc ::trunk_loads {net} {
  upvar 1 taps taps
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clktap_* [$inst getName]]} {
      dict set taps [string range [$inst getName] 7 end] $inst
      $iterm disconnect
    } elseif {[$inst findITerm X] eq "NULL"} {
      error "Clock trunk: [$inst getName] ([[$inst getMaster] getName]) hangs on the clock root"
    } else {
      # Dummy loads of the tree builder have no output net
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        ::trunk_loads $output
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    }
  }
}
::trunk_loads $root
puts "Clock trunk: root cleared, taps [dict keys $taps]"

# Run the trunk north from the pin in the west column to the split point,
# at the mean height of the partitions' clk pins, with a buffer where it
# passes the channel kept for the east route
set pins {}
foreach name $::trunk_blocks {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  lappend pins [list $name [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pins [lsort -integer -index 2 $pins]
set trunk_x [expr {round($::env(CLOCK_TRUNK_X) * $dbu)}]
set pin_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set split_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
source [file join [file dirname [info script]] east_channel.tcl]
set channel_y [::east_channel_middle $block]
if {$channel_y <= $pin_y || $channel_y >= $split_y} {
  error "Clock trunk: the east route's channel must lie between the pin and the split"
}
puts [format "Clock trunk: split at (%.1f, %.1f) um, east route from (%.1f, %.1f) um" \
  [expr {$trunk_x / double($dbu)}] [expr {$split_y / double($dbu)}] [expr {$trunk_x / double($dbu)}] [expr {$channel_y / double($dbu)}]]
set branch [::repeat $root [list [$pin_box xMax] $pin_y] [list [list $trunk_x $pin_y] [list $trunk_x $channel_y]] clktrunk]
set split [::repeat $branch [list $trunk_x $channel_y] [list [list $trunk_x $split_y]] clktrunk]

# Feed four loads through equal arms from a net at (x, y): to a sub-split
# between each pair, then to each load's point, with as many buffers of the
# same kind and spacing on every arm. Targets are {key x y}, sorted by
# height; return each key's end net.
proc ::equal_arms {feed start_x start_y targets} {
  upvar 1 block block strong strong step step
  set pairs [list [lrange $targets 0 1] [lrange $targets 2 3]]
  set half [tcl::mathfunc::max {*}[lmap pair $pairs {expr {abs(([lindex $pair 0 2] + [lindex $pair 1 2]) / 2 - $start_y)}}]]
  set leg [tcl::mathfunc::max {*}[lmap target $targets {expr {abs([lindex $target 2] - $start_y) - $half + abs([lindex $target 1] - $start_x)}}]]
  set ends {}
  foreach pair $pairs {
    set sub_y [expr {([lindex $pair 0 2] + [lindex $pair 1 2]) / 2}]
    set direction [expr {$sub_y > $start_y ? 1 : -1}]
    set sub_start [expr {$start_y + $direction * $half}]
    set sub [::repeat $feed [list $start_x $start_y] [list [list $start_x $sub_start]] clkarm]
    foreach target $pair {
      lassign $target key end_x y
      set points [list [list $start_x $y] [list $end_x $y]]
      set own [expr {abs($y - $sub_start) + abs($end_x - $start_x)}]
      set net [::repeat $sub [list $start_x $sub_start] $points clkarm]
      for {set extra $own} {$extra + $step / 2 < $leg} {incr extra $step} {
        set net [::repeat $net [list $end_x $y] [list [list $end_x $y]] clkarm]
      }
      dict set ends $key $net
    }
  }
  return $ends
}

# Feed the partitions through equal arms, ending 15 um west of their pins
if {[llength $pins] != 4} {
  error "Clock trunk: equal arms need four partitions, found [llength $pins]"
}
set targets [lmap pin $pins {list [lindex $pin 0] [expr {[lindex $pin 1] - round(15 * $dbu)}] [lindex $pin 2]}]
dict for {name net} [::equal_arms $split $trunk_x $split_y $targets] {
  [[$block findInst $name] findITerm clk] connect $net
}

# Feed the west tap from the split, and the east tap from the trunk where
# it passes the kept channel, along that channel and up or down the east
# column. Fed from the split, 1.7 mm away, the east column's registers
# would come late, and every arm would need delay stages to wait for them.
dict for {group tap} $taps {
  lassign [$tap getLocation] tap_x tap_y
  if {$group eq "east"} {
    set net [::repeat $branch [list $trunk_x $channel_y] [list [list $tap_x $channel_y] [list $tap_x $tap_y]] clkroute_east]
  } elseif {$group eq "west"} {
    set net [::repeat $split [list $trunk_x $split_y] [list [list $trunk_x $tap_y] [list $tap_x $tap_y]] clkroute_west]
  } else {
    error "Clock trunk: tap group $group has no branch"
  }
  [$tap findITerm A] connect $net
}

# Fix the east route's buffers on the rows of the channel that are kept
# for them, and open the kept rows' blockage under each of them alone, so
# that they stand on legal sites and every other cell keeps out
set fixed {}
set kept {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend kept $blockage
  }
}
foreach blockage $kept {
  set area [$blockage getBBox]
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} continue
    set start [$area xMin]
    foreach inst [$block getInsts] {
      if {![string match clkroute_east_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {$x < [$area xMin] || $x >= [$area xMax] || $y < [$area yMin] || $y >= [$area yMax]} continue
      if {$y < [$box yMin] || $y >= [$box yMax]} continue
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend fixed [list $x [$inst getName]]
    }
    foreach entry [lsort -integer -index 0 $fixed] {
      lassign $entry x name
      if {[[[$block findInst $name] getBBox] yMin] != [$box yMin]} continue
      lappend pieces [list $start [$box yMin] $x [$box yMax]]
      set start [[[$block findInst $name] getBBox] xMax]
    }
    lappend pieces [list $start [$box yMin] [$area xMax] [$box yMax]]
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    odb::dbBlockage_create $block {*}$piece
  }
}
puts "Clock trunk: [llength $fixed] east route buffers fixed on the rows kept for them"
global_connect
estimate_parasitics -placement





# Return the partitions' registers' middle latency at both corners: the pin
# arrival and the view's latest arc, less half the partition's own spread,
# which scales with the tree from slow to fast
proc ::block_target {} {
  upvar 1 block block
  set target {}
  foreach corner {slow fast} {
    set values {}
    foreach name $::trunk_blocks {
      set master [[[$block findInst $name] getMaster] getName]
      set latency [::block_latency_at $master $corner]
      set spread [expr {$::env(CLOCK_BLOCK_SPREAD) * $latency / [::block_latency_at $master slow]}]
      lappend values [expr {[::arrival_at [get_pins $name/clk] $corner] + $latency - $spread / 2}]
    }
    dict set target $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $target
}
foreach name $::trunk_blocks {
  puts [format "Clock trunk: %s pin at %.3f ns slow, %.3f ns fast" $name \
    [::arrival_at [get_pins $name/clk] slow] [::arrival_at [get_pins $name/clk] fast]]
}

# Delay of the stages that delay an arm or trim a tap
set stage_slow $::env(CLOCK_TRIM_STAGE)
set stage_fast $::env(CLOCK_TRIM_STAGE_FAST)
set target [::block_target]
set means [::group_means]
dict for {group mean} $means {
  puts [format "Clock trunk: %s group at %.3f ns slow, %.3f ns fast before trimming, partitions' registers at %.3f / %.3f ns" \
    $group [dict get $mean slow] [dict get $mean fast] [dict get $target slow] [dict get $target fast]]
}

# Delay all four arms alike where a tap group lands later than the
# partitions' registers
set late 0
dict for {group mean} $means {
  set late [expr {max($late, -[::stages_for [::shortfall $target $mean]])}]
}
if {$late > 0} {
  foreach iterm [$split getITerms] {
    if {![$iterm isInputSignal] || ![string match clkarm_* [[$iterm getInst] getName]]} continue
    set arm [[$iterm getInst] getName]
    set feed $split
    for {set index 0} {$index < $late} {incr index} {
      set inst [odb::dbInst_create $block $stage_master clkarm_delay_${arm}_$index]
      set output [odb::dbNet_create $block clkarm_delay_net_${arm}_$index]
      $output setSigType CLOCK
      [$inst findITerm A] connect $feed
      [$inst findITerm X] connect $output
      $inst setLocation $trunk_x $split_y
      $inst setPlacementStatus PLACED
      set feed $output
    }
    $iterm disconnect
    $iterm connect $feed
  }
  global_connect
  estimate_parasitics -placement
  set target [::block_target]
  puts [format "Clock trunk: %d stages on each arm, partitions' registers at %.3f / %.3f ns" $late [dict get $target slow] [dict get $target fast]]
}

# Trim in up to three passes, adding or taking out stages by the shortfall
set trims {}
for {set pass 0} {$pass < 3} {incr pass} {
  set means [::group_means]
  set changed 0
  dict for {group mean} $means {
    set need [::stages_for [::shortfall $target $mean]]
    set tap [dict get $taps $group]
    lassign [$tap getLocation] tap_x tap_y
    set stages [expr {[dict exists $trims $group] ? [dict get $trims $group] : {}}]
    while {$need > 0} {
      set index [llength $stages]
      set inst [odb::dbInst_create $block $stage_master clktrim_${group}_$pass$index]
      set output [odb::dbNet_create $block clktrim_${group}_net_$pass$index]
      $output setSigType CLOCK
      set feed [[$tap findITerm A] getNet]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $output
      [$inst findITerm A] connect $feed
      [$inst findITerm X] connect $output
      $inst setLocation $tap_x $tap_y
      $inst setPlacementStatus PLACED
      lappend stages $inst
      incr need -1
      set changed 1
    }
    while {$need < 0 && [llength $stages]} {
      set inst [lindex $stages end]
      set feed [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $feed
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set stages [lrange $stages 0 end-1]
      incr need
      set changed 1
    }
    dict set trims $group $stages
  }
  if {!$changed} break
  global_connect
  estimate_parasitics -placement
}
dict for {group mean} [::group_means] {
  puts [format "Clock trunk: %s group at %.3f ns slow, %.3f ns fast after %d trim stages, partitions' registers at %.3f / %.3f ns" \
    $group [dict get $mean slow] [dict get $mean fast] [llength [dict get $trims $group]] [dict get $target slow] [dict get $target fast]]
}

# The spread of the top's registers at both corners, against the partitions
foreach corner {slow fast} {
  set values [lmap entry [dict values [::corner_latencies]] {dict get $entry $corner}]
  puts [format "Clock trunk: %s registers from %.3f to %.3f ns, mean %.3f, partitions' registers at %.3f ns" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $target $corner]]
}
