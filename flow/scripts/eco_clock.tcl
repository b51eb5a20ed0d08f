# Clock balance of the levels on the routed layout

# The tree stage sets the trunk's arm stages and the taps' trims on the
# placement estimate, which takes every clock net along its shortest route.
# The trunk and the arms share the west column with the partitions' port
# nets and are routed round them, so the partitions' registers come out
# later against the top's than that estimate puts them. Measure the tap
# groups, the partitions' registers and the SRAMs on the routed layout's
# parasitics, and set again the stages in front of each tap and each pair
# of arms, an end stage on each arm and the stages behind each SRAM's clock
# buffer. New stages stand beside the split, the tap, the arm's last buffer
# or the SRAM's buffer, so that the long nets keep their routes. New cells
# go in ::balance_cells and the nets whose connections changed in
# ::balance_nets, for placement and routing.

source [file join [file dirname [info script]] clock_measure.tcl]
set block [ord::get_db_block]
set stage_slow $::env(CLOCK_TRIM_STAGE)
set stage_fast $::env(CLOCK_TRIM_STAGE_FAST)
set ::balance_cells {}
set ::balance_nets {}

# The partitions on the trunk's arms, and the SRAMs' clock pins
set ::trunk_blocks {}
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match RM_IHPSG13_* [$master getName]]} {
    dict set ::sram_clock_pins [$inst getName] A_CLK
  } elseif {[$inst findITerm clk] ne "NULL"} {
    lappend ::trunk_blocks [$inst getName]
  }
}

# The partitions' clock latencies behind their clk pins, from their views
foreach file $::env(BLOCK_CLOCK_FILES) {
  source $file
}

# Return each partition's clock at both corners, as the pin's arrival and a
# latency behind the pin at the pin's transition: the registers' mean, the
# latest register or the earliest SRAM (key mean, latest or sram)
proc ::block_times {{key mean}} {
  set block [ord::get_db_block]
  set times {}
  foreach name $::trunk_blocks {
    set master [[[$block findInst $name] getMaster] getName]
    set vertex [lindex [[sta::get_port_pin_error pin $name/clk] vertices] 0]
    foreach corner {slow fast} side {max min} {
      set transition [expr {[sta::Vertex_slew $vertex rise $side] * 1e9}]
      set table [dict get $::block_clock $master $corner]
      lassign [lsort -real [dict keys $table]] low high
      set fraction [expr {($transition - $low) / ($high - $low)}]
      set latency [expr {[dict get $table $low $key] + $fraction * ([dict get $table $high $key] - [dict get $table $low $key])}]
      dict set times $name $corner [expr {[::arrival_at [get_pins $name/clk] $corner] + $latency}]
    }
  }
  return $times
}

# Return the instance that drives a net, or ""
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Drop a cell or a net from the balance's lists before it is destroyed
proc ::forget {object} {
  foreach list {::balance_cells ::balance_nets} {
    set $list [lsearch -all -inline -exact -not [set $list] $object]
  }
}

# Put a stage of CLOCK_TRIM_BUFFER named NAME on a net, at a place, with
# the given loads moved behind it, and return it
proc ::insert_stage {net loads name place} {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $output
  $stage setLocation {*}$place
  $stage setPlacementStatus PLACED
  lappend ::balance_cells $stage
  lappend ::balance_nets $net $output
  return $stage
}

# Take a stage out, keeping the balance's lists to live objects
proc ::take_out {stage} {
  ::forget $stage
  ::forget [[$stage findITerm X] getNet]
  set feed [::bypass $stage]
  lappend ::balance_nets $feed
  sta::delays_invalid
  return $feed
}

# Return the head of the arm pair that feeds a partition: the first arm
# buffer after the split and the pair's delay stages
proc ::arm_head {name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm clk]
  set head ""
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [::net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match clkarm_* [$driver getName]]} break
    if {[string match clkarm_delay_* [$driver getName]]} break
    set head $driver
    set iterm [$head findITerm A]
  }
  if {$head eq ""} {
    error "Clock balance: no arm feeds $name"
  }
  return $head
}

# Return the stages in front of an element, first to last: a pair's delay
# stages, from the split to its head, or a tap's trims, up to the tap
proc ::front_stages {element} {
  set stages {}
  set inst $element
  while {1} {
    set driver [::net_driver [[$inst findITerm A] getNet]]
    if {$driver eq ""} break
    if {![string match clkarm_delay_* [$driver getName]] && ![string match clktrim_* [$driver getName]]} break
    set stages [linsert $stages 0 $driver]
    set inst $driver
  }
  return $stages
}

# Add a stage to an element's stages, or take one out, where only short
# nets beside the stages change: at a tap, next to the tap; on a pair of
# arms, after its first stage, which stands at the split. Only a pair with
# a single stage or none changes the split's net or the arm's long net.
set ::balance_index 0
proc ::add_stage {element} {
  set block [ord::get_db_block]
  set stages [::front_stages $element]
  if {[string match clktap_* [$element getName]]} {
    set prefix clktrim_[string range [$element getName] 7 end]_b
    set next $element
    set place $element
  } elseif {[llength $stages]} {
    set prefix clkarm_delay_[$element getName]_b
    set next [expr {[llength $stages] > 1 ? [lindex $stages 1] : $element}]
    set place [lindex $stages 0]
  } else {
    set prefix clkarm_delay_[$element getName]_b
    set next $element
    set place [::net_driver [[$element findITerm A] getNet]]
  }
  while {[$block findInst $prefix$::balance_index] ne "NULL"} {
    incr ::balance_index
  }
  ::insert_stage [[$next findITerm A] getNet] [list [$next findITerm A]] $prefix$::balance_index [$place getLocation]
}
proc ::remove_stage {element} {
  set stages [::front_stages $element]
  if {![llength $stages]} {
    return 0
  }
  if {[string match clktap_* [$element getName]]} {
    ::take_out [lindex $stages end]
  } else {
    ::take_out [lindex $stages [expr {[llength $stages] > 1 ? 1 : 0}]]
  }
  return 1
}

# Return each element's mean at both corners on the present parasitics:
# the top's tap groups and each pair of arms, by the mean of its two
# partitions' registers' means
proc ::element_means {heads} {
  set block [ord::get_db_block]
  set means {}
  set ::tap_means {}
  dict for {group mean} [::group_means] {
    dict set means clktap_$group $mean
    dict set ::tap_means clktap_$group $mean
  }
  set block_means [::block_times]
  dict for {head names} $heads {
    foreach corner {slow fast} {
      set values [lmap name $names {dict get $block_means $name $corner}]
      dict set means $head $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

# Report the elements, the partitions and the SRAMs
proc ::report_balance {label heads} {
  set block [ord::get_db_block]
  set means [::element_means $heads]
  dict for {element mean} $means {
    puts [format "Clock balance: %s %s at %.3f ns slow, %.3f ns fast, %d stages in front" $label $element \
      [dict get $mean slow] [dict get $mean fast] [llength [::front_stages [$block findInst $element]]]]
  }
  dict for {name mean} [::block_times] {
    puts [format "Clock balance: %s %s pin at %.3f ns slow, registers' mean at %.3f ns slow, %.3f ns fast" $label $name \
      [::arrival_at [get_pins $name/clk] slow] [dict get $mean slow] [dict get $mean fast]]
  }
  set registers [::corner_latencies]
  foreach corner {slow fast} {
    set values [lmap entry [dict values $registers] {dict get $entry $corner}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Clock balance: %s top registers at %s from %.3f to %.3f ns, mean %.3f" $label $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    dict for {name pins} $::sram_clock_pins {
      set pin [lindex $pins 0]
      puts [format "Clock balance: %s %s/%s at %.3f ns %s, %.3f ns from the top registers' mean" $label $name $pin \
        [::arrival_at [get_pins $name/$pin] $corner] $corner [expr {[::arrival_at [get_pins $name/$pin] $corner] - $mean}]]
    }
  }
  return $means
}

# Return the number of stages, added or taken out, that leaves the smaller
# residual in the worse corner, each corner counted in its own stage delay
proc ::stages_to {ahead} {
  upvar 1 stage_slow stage_slow stage_fast stage_fast
  set slow [expr {[dict get $ahead slow] / $stage_slow}]
  set fast [expr {[dict get $ahead fast] / $stage_fast}]
  set best 0
  set residual ""
  for {set count [expr {int(floor(min($slow, $fast)))}]} {$count <= int(ceil(max($slow, $fast)))} {incr count} {
    set worse [expr {max(abs($slow - $count), abs($fast - $count))}]
    if {$residual eq "" || $worse < $residual} {
      set best $count
      set residual $worse
    }
  }
  return $best
}

# Return the mean of the top's registers at both corners
proc ::register_mean {} {
  set registers [dict values [::corner_latencies]]
  set mean {}
  foreach corner {slow fast} {
    set values [lmap entry $registers {dict get $entry $corner}]
    dict set mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $mean
}

# Move an element by a number of stages
proc ::move {element count} {
  while {$count > 0} {
    ::add_stage $element
    incr count -1
  }
  while {$count < 0 && [::remove_stage $element]} {
    incr count
  }
}

# Delay an SRAM's clock pins by a stage behind their own buffer, or take
# out such a stage, so that only the SRAM's own short nets change
proc ::add_sram_stage {macro pin} {
  set block [ord::get_db_block]
  set net [[$macro findITerm $pin] getNet]
  set driver [::net_driver $net]
  while {[$block findInst clktrim_[$driver getName]_b$::balance_index] ne "NULL"} {
    incr ::balance_index
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $macro} {
      lappend loads $iterm
    }
  }
  ::insert_stage $net $loads clktrim_[$driver getName]_b$::balance_index [$driver getLocation]
}
proc ::remove_sram_stage {macro pin} {
  set stage [::net_driver [[$macro findITerm $pin] getNet]]
  if {![string match clktrim_*_b* [$stage getName]]} {
    return 0
  }
  ::take_out $stage
  return 1
}

# Size an SRAM's own clock buffer to the size whose delay brings its clock
# pins nearest their aim. Sizing keeps the wires, so the
# routed parasitics still hold for each trial.
proc ::size_to {inst sizes measure aim} {
  set original [[$inst getMaster] getName]
  set best $original
  set residual ""
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set times [{*}$measure]
    set worse [::residual $times $aim]
    if {$residual eq "" || $worse < $residual - 1e-6 || ($size eq $original && $worse <= $residual + 1e-6)} {
      set best $size
      set residual $worse
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $original} {
    lappend ::balance_cells $inst
  }
  return $best
}

# Return a partition's registers' mean at both corners
proc ::partition_mean {name} {
  return [dict get [::block_times] $name]
}

# Return a pin's clock arrival at both corners
proc ::pin_arrival {pin} {
  return [dict create slow [::arrival_at [get_pins $pin] slow] fast [::arrival_at [get_pins $pin] fast]]
}

# Return the residual of a clock time against its aim at slow, in stages.
# The skew over every clock pin misses its limit at slow, so the trims that
# balance the levels are chosen there, and the fast corner follows.
proc ::residual {times aim} {
  return [expr {abs([dict get $times slow] - [dict get $aim slow]) / $::env(CLOCK_TRIM_STAGE)}]
}

# Give a partition's arm one end stage between its last buffer and the pin,
# or none, and return the stage. Only the short net to the pin changes.
proc ::end_stages {name count} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk]
  set driver [::net_driver [$pin getNet]]
  set present [string match clkarm_end_* [$driver getName]]
  if {$count && !$present} {
    set index 0
    while {[$block findInst clkarm_end_${name}_$index] ne "NULL"} {
      incr index
    }
    return [::insert_stage [$pin getNet] [list $pin] clkarm_end_${name}_$index [$driver getLocation]]
  } elseif {!$count && $present} {
    ::take_out $driver
    return ""
  }
  return [expr {$present ? $driver : ""}]
}

# Give the net to a partition's clk pin a number of extra loads, the inputs
# of buffers whose outputs stay open, beside the buffer that drives it. That
# buffer is strong, so each load adds a small step of delay, and only the
# short net to the pin changes.
proc ::arm_loads {name count} {
  set block [ord::get_db_block]
  set net [[[$block findInst $name] findITerm clk] getNet]
  set last [::net_driver $net]
  set nets [list $net]
  if {[string match clkarm_end_* [$last getName]]} {
    lappend nets [[$last findITerm A] getNet]
  }
  set loads {}
  foreach other $nets {
    foreach iterm [$other getITerms] {
      if {[string match clkarm_load_* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] > $count} {
    foreach load [lrange $loads $count end] {
      lappend ::balance_nets [[$load findITerm A] getNet]
      ::forget $load
      [$load findITerm A] disconnect
      odb::dbInst_destroy $load
    }
    set loads [lrange $loads 0 [expr {$count - 1}]]
    sta::delays_invalid
  }
  set index 0
  while {[llength $loads] < $count} {
    while {[$block findInst clkarm_load_${name}_$index] ne "NULL"} {
      incr index
    }
    set load [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BALANCE_LOAD)] clkarm_load_${name}_$index]
    [$load findITerm A] connect $net
    $load setLocation {*}[$last getLocation]
    $load setPlacementStatus PLACED
    lappend loads $load
    lappend ::balance_cells $load
    lappend ::balance_nets $net
  }
}

# The pairs of arms and their partitions
set heads {}
foreach name $::trunk_blocks {
  dict lappend heads [[::arm_head $name] getName] $name
}

# Set each tap group to the top's registers' mean
set means [::report_balance routed $heads]
set aim [::register_mean]
puts [format "Clock balance: aim %.3f ns slow, %.3f ns fast, the top's registers' mean" [dict get $aim slow] [dict get $aim fast]]
dict for {group mean} $::tap_means {
  set ahead [::shortfall $aim $mean]
  set count [::stages_to $ahead]
  puts [format "Clock balance: %s %.3f ns slow, %.3f ns fast from the aim, %s%d stages" $group \
    [expr {-[dict get $ahead slow]}] [expr {-[dict get $ahead fast]}] [expr {$count > 0 ? "+" : ""}] $count]
  ::move [$block findInst $group] $count
}

# Aim the partitions at the top's registers' new mean
set aim [::register_mean]
set means [::block_times mean]
puts [format "Clock balance: partitions' aim %.3f ns slow, %.3f ns fast, the top's registers' mean" [dict get $aim slow] [dict get $aim fast]]

# Move each pair of arms so that its later partition comes no later than
# the aim at slow, for each arm's end stage to delay its partition to it
dict for {head names} $heads {
  set later [tcl::mathfunc::max {*}[lmap name $names {dict get $means $name slow}]]
  set count [expr {int(floor(([dict get $aim slow] - $later) / $stage_slow + 1e-9))}]
  puts [format "Clock balance: %s's later partition %.3f ns slow from the aim, %s%d stages" $head \
    [expr {$later - [dict get $aim slow]}] [expr {$count > 0 ? "+" : ""}] $count]
  ::move [$block findInst $head] $count
}

# Trim each partition on its own: no end stage, or one of the sizes that
# CLOCK_BALANCE_SIZES lists, the latest of them that leaves the partition
# no later than the aim at slow, or the earliest where none does
foreach name $::trunk_blocks {
  set choices {}
  ::arm_loads $name 0
  ::end_stages $name 0
  set mean [::partition_mean $name]
  lappend choices [list [dict get $mean slow] 0 ""]
  set stage [::end_stages $name 1]
  foreach size $::env(CLOCK_BALANCE_SIZES) {
    $stage swapMaster [[ord::get_db] findMaster $size]
    lappend choices [list [dict get [::partition_mean $name] slow] 1 $size]
  }
  set early [lmap choice $choices {expr {[lindex $choice 0] <= [dict get $aim slow] + 1e-3 ? $choice : [continue]}}]
  if {[llength $early]} {
    lassign [lindex [lsort -real -index 0 $early] end] time count size
  } else {
    lassign [lindex [lsort -real -index 0 $choices] 0] time count size
  }
  set stage [::end_stages $name $count]
  if {$count} {
    $stage swapMaster [[ord::get_db] findMaster $size]
  }

  # Then extra loads for the fine step, as many as the shortfall at slow
  # takes at the step that one load gives
  set before [dict get [::partition_mean $name] slow]
  ::arm_loads $name 1
  set step [expr {[dict get [::partition_mean $name] slow] - $before}]
  set loads [expr {$step > 0 ? min($::env(CLOCK_BALANCE_LOADS), max(0, int(round(([dict get $aim slow] - $before) / $step)))) : 0}]
  ::arm_loads $name $loads
  set mean [::partition_mean $name]
  puts [format "Clock balance: %s registers' mean %.3f ns slow, %.3f ns fast against %.3f / %.3f ns, %s, %d extra loads" $name \
    [dict get $mean slow] [dict get $mean fast] [dict get $aim slow] [dict get $aim fast] [expr {$count ? "an end stage of $size" : "no end stage"}] $loads]
}

# Set each of the top's SRAMs to the partitions' earliest SRAMs, which each
# partition clocks SRAM_CLOCK_ADVANCE before its own registers' mean, so
# that the top's SRAMs are no earlier clock pins than the partitions' own
set srams [::block_times sram]
set aim {}
foreach corner {slow fast} {
  dict set aim $corner [tcl::mathfunc::min {*}[lmap name $::trunk_blocks {dict get $srams $name $corner}]]
}
dict for {name pin} $::sram_clock_pins {
  set arrival {}
  set target {}
  foreach corner {slow fast} {
    dict set arrival $corner [::arrival_at [get_pins $name/$pin] $corner]
    dict set target $corner [dict get $aim $corner]
  }
  set count [expr {int(round(([dict get $target slow] - [dict get $arrival slow]) / $stage_slow))}]
  puts [format "Clock balance: %s/%s at %.3f ns slow, %.3f ns fast, target %.3f / %.3f ns, %s%d stages" $name $pin \
    [dict get $arrival slow] [dict get $arrival fast] [dict get $target slow] [dict get $target fast] [expr {$count > 0 ? "+" : ""}] $count]
  set macro [$block findInst $name]
  while {$count > 0} {
    ::add_sram_stage $macro $pin
    incr count -1
  }
  while {$count < 0 && [::remove_sram_stage $macro $pin]} {
    incr count
  }
  set driver [::net_driver [[$macro findITerm $pin] getNet]]
  set size [::size_to $driver $::env(CLOCK_BALANCE_SRAM_SIZES) [list ::pin_arrival $name/$pin] $target]
  set arrival [::pin_arrival $name/$pin]
  puts [format "Clock balance: %s/%s at %.3f ns slow, %.3f ns fast, %s at %s" $name $pin [dict get $arrival slow] [dict get $arrival fast] [$driver getName] $size]
}
puts "Clock balance: [llength [lsort -unique $::balance_cells]] cells added or sized, [llength [lsort -unique $::balance_nets]] nets changed"
