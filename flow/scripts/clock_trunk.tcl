# Clock trunk, arms, shared segment and trims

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

# Return the tap group above a register's clock pin, or "" where none is
proc ::tap_of {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clktap_* [$driver getName]]} {
      return [string range [$driver getName] 7 end]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
  return ""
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
# at the mean height of the partitions' clk pins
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
puts [format "Clock trunk: split at (%.1f, %.1f) um" [expr {$trunk_x / double($dbu)}] [expr {$split_y / double($dbu)}]]
set split [::repeat $root [list [$pin_box xMax] $pin_y] [list [list $trunk_x $pin_y] [list $trunk_x $split_y]] clktrunk]

# Feed the partitions through equal arms: to a sub-split between each pair,
# then to each pin, with as many buffers on every arm
set pairs [list [lrange $pins 0 1] [lrange $pins 2 3]]
set half [tcl::mathfunc::max {*}[lmap pair $pairs {expr {abs(([lindex $pair 0 2] + [lindex $pair 1 2]) / 2 - $split_y)}}]]
set leg [tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([lindex $pin 2] - $split_y) - $half + ([lindex $pin 1] - $trunk_x)}}]]
foreach pair $pairs {
  set sub_y [expr {([lindex $pair 0 2] + [lindex $pair 1 2]) / 2}]
  set direction [expr {$sub_y > $split_y ? 1 : -1}]
  set sub [::repeat $split [list $trunk_x $split_y] [list [list $trunk_x [expr {$split_y + $direction * $half}]]] clkarm]
  foreach pin $pair {
    lassign $pin name pin_x y
    set start_y [expr {$split_y + $direction * $half}]
    set points [list [list $trunk_x $y] [list [expr {$pin_x - round(15 * $dbu)}] $y]]
    set own [expr {abs($y - $start_y) + $pin_x - $trunk_x}]
    set net [::repeat $sub [list $trunk_x $start_y] $points clkarm]
    for {set extra $own} {$extra + $step / 2 < $leg} {incr extra $step} {
      set net [::repeat $net [list [expr {$pin_x - round(15 * $dbu)}] $y] [list [list [expr {$pin_x - round(15 * $dbu)}] $y]] clkarm]
    }
    [[$block findInst $name] findITerm clk] connect $net
  }
}

# Feed the top's taps from one shared segment after the split, and from a
# route of repeaters and a trim chain each
set channel_y [expr {round($::env(CLOCK_EAST_CHANNEL_Y) * $dbu)}]
dict for {group tap} $taps {
  lassign [$tap getLocation] tap_x tap_y
  if {$group eq "east"} {
    set route [list [list $trunk_x $channel_y] [list $tap_x $channel_y] [list $tap_x $tap_y]]
  } else {
    set route [list [list $trunk_x $tap_y] [list $tap_x $tap_y]]
  }
  set net [::repeat $split [list $trunk_x $split_y] $route clkroute_$group]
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

# Return the mean slow latency of each tap group's registers
proc ::group_means {} {
  set sums {}
  dict for {pin latency} [::slow_latencies] {
    set group [::tap_of [sta::sta_to_db_pin $pin]]
    if {$group eq ""} continue
    dict lappend sums $group $latency
  }
  set means {}
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Return the partitions' registers' middle slow latency: the pin arrival and
# the view's latest arc, less half the partition's own spread
proc ::block_target {} {
  upvar 1 block block
  set values {}
  foreach name $::trunk_blocks {
    set master [[[$block findInst $name] getMaster] getName]
    lappend values [expr {[::slow_arrival [get_pins $name/clk]] + [::block_latency $master] - $::env(CLOCK_BLOCK_SPREAD) / 2}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach name $::trunk_blocks {
  puts [format "Clock trunk: %s pin at %.3f ns" $name [::slow_arrival [get_pins $name/clk]]]
}

# Size the shared segment from the latest group's shortfall, less a stage,
# then trim each group with stages ahead of its tap until it reaches the
# partitions' registers. The taps stand far apart, so each needs its own.
set target [::block_target]
set means [::group_means]
dict for {group mean} $means {
  puts [format "Clock trunk: %s group at %.3f ns before trimming, partitions' registers at %.3f ns" $group $mean $target]
}
set stage_delay $::env(CLOCK_PAD_STAGE)

# Delay both arms alike where a tap group, such as the east column behind
# its long route, lands later than the partitions' registers
set late [expr {int(round(([tcl::mathfunc::max {*}[dict values $means]] - $target) / $stage_delay))}]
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
  puts [format "Clock trunk: %d stages on each arm, partitions' registers at %.3f ns" $late $target]
}

set common [expr {max(0, int(($target - [tcl::mathfunc::max {*}[dict values $means]]) / $stage_delay) - 1)}]
for {set index 0} {$index < $common} {incr index} {
  set inst [odb::dbInst_create $block $stage_master clkshared_$index]
  set output [odb::dbNet_create $block clkshared_net_$index]
  $output setSigType CLOCK
  foreach iterm [$split getITerms] {
    if {[$iterm isInputSignal] && [string match clkroute_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $split
  [$inst findITerm X] connect $output
  $inst setLocation $trunk_x $split_y
  $inst setPlacementStatus PLACED
  set split $output
}
puts "Clock trunk: shared segment of $common stages"
global_connect
estimate_parasitics -placement

# Trim in up to three passes, adding or taking out stages by the shortfall
set trims {}
for {set pass 0} {$pass < 3} {incr pass} {
  set means [::group_means]
  set changed 0
  dict for {group mean} $means {
    set need [expr {int(round(($target - $mean) / $stage_delay))}]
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
  puts [format "Clock trunk: %s group at %.3f ns after %d trim stages, partitions' registers at %.3f ns" \
    $group $mean [llength [dict get $trims $group]] $target]
}
