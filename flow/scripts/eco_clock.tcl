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

# Return each partition's registers' mean latency at both corners: the pin
# arrival and the mean latency behind the pin at the pin's transition
proc ::block_means {} {
  set block [ord::get_db_block]
  set means {}
  foreach name $::trunk_blocks {
    set master [[[$block findInst $name] getMaster] getName]
    set vertex [lindex [[sta::get_port_pin_error pin $name/clk] vertices] 0]
    foreach corner {slow fast} side {max min} {
      set transition [expr {[sta::Vertex_slew $vertex rise $side] * 1e9}]
      set table [dict get $::block_clock $master $corner]
      lassign [lsort -real [dict keys $table]] low high
      set fraction [expr {($transition - $low) / ($high - $low)}]
      set latency [expr {[dict get $table $low mean] + $fraction * ([dict get $table $high mean] - [dict get $table $low mean])}]
      dict set means $name $corner [expr {[::arrival_at [get_pins $name/clk] $corner] + $latency}]
    }
  }
  return $means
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

# Add a stage in front of an element's first stage, at the place of the
# element's feed, or take out the first stage
set ::balance_index 0
proc ::add_stage {element} {
  set block [ord::get_db_block]
  set stages [::front_stages $element]
  set first [expr {[llength $stages] ? [lindex $stages 0] : $element}]
  set feed [[$first findITerm A] getNet]
  set source [::net_driver $feed]
  if {[string match clktap_* [$element getName]]} {
    set prefix clktrim_[string range [$element getName] 7 end]_b
  } else {
    set prefix clkarm_delay_[$element getName]_b
  }
  while {[$block findInst $prefix$::balance_index] ne "NULL"} {
    incr ::balance_index
  }
  set place [expr {[string match clktap_* [$element getName]] || $source eq "" ? $element : $source}]
  ::insert_stage $feed [list [$first findITerm A]] $prefix$::balance_index [$place getLocation]
}
proc ::remove_stage {element} {
  set stages [::front_stages $element]
  if {![llength $stages]} {
    return 0
  }
  ::take_out [lindex $stages 0]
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
  set block_means [::block_means]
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
  dict for {name mean} [::block_means] {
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

# Return the mean of every register of both levels at both corners, each
# partition's registers at their mean
proc ::all_register_mean {} {
  set block [ord::get_db_block]
  set count [dict size [::corner_latencies]]
  set top [::register_mean]
  set sums [dict map {corner time} $top {expr {$time * $count}}]
  set total $count
  dict for {name mean} [::block_means] {
    set registers [dict get $::block_clock [[[$block findInst $name] getMaster] getName] slow 0.0 registers]
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $mean $corner] * $registers}]
    }
    incr total $registers
  }
  return [dict map {corner sum} $sums {expr {$sum / $total}}]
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
# pins nearest their aim at both corners. Sizing keeps the wires, so the
# routed parasitics still hold for each trial.
proc ::size_to {inst sizes measure aim} {
  set stage_slow $::env(CLOCK_TRIM_STAGE)
  set stage_fast $::env(CLOCK_TRIM_STAGE_FAST)
  set original [[$inst getMaster] getName]
  set best $original
  set residual ""
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set times [{*}$measure]
    set worse [expr {max(abs([dict get $times slow] - [dict get $aim slow]) / $stage_slow, abs([dict get $times fast] - [dict get $aim fast]) / $stage_fast)}]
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
  return [dict get [::block_means] $name]
}

# Return a pin's clock arrival at both corners
proc ::pin_arrival {pin} {
  return [dict create slow [::arrival_at [get_pins $pin] slow] fast [::arrival_at [get_pins $pin] fast]]
}

# Give a partition's arm one end stage in front of the buffer that drives
# the pin, or none; that buffer keeps the pin's transition as it was
proc ::end_stages {name count} {
  set block [ord::get_db_block]
  set last [::net_driver [[[$block findInst $name] findITerm clk] getNet]]
  set input [$last findITerm A]
  set driver [::net_driver [$input getNet]]
  set present [string match clkarm_end_* [$driver getName]]
  if {$count && !$present} {
    set index 0
    while {[$block findInst clkarm_end_${name}_$index] ne "NULL"} {
      incr index
    }
    ::insert_stage [$input getNet] [list $input] clkarm_end_${name}_$index [$last getLocation]
  } elseif {!$count && $present} {
    ::take_out $driver
  }
}

# The pairs of arms and their partitions
set heads {}
foreach name $::trunk_blocks {
  dict lappend heads [[::arm_head $name] getName] $name
}

# Move each element by whole stages to the aim at both corners
proc ::set_to_aim {elements means aim} {
  upvar 1 stage_slow stage_slow stage_fast stage_fast
  foreach element $elements {
    set ahead [::shortfall $aim [dict get $means $element]]
    set count [::stages_to $ahead]
    puts [format "Clock balance: %s %.3f ns slow, %.3f ns fast from the aim, %s%d stages" $element \
      [expr {-[dict get $ahead slow]}] [expr {-[dict get $ahead fast]}] [expr {$count > 0 ? "+" : ""}] $count]
    ::move [[ord::get_db_block] findInst $element] $count
  }
}

# Set each tap group to the top's registers' mean, the reference of the
# SRAMs' advance, then each pair of arms to the top's new mean, by the mean
# of its two partitions
set means [::report_balance routed $heads]
set aim [::register_mean]
puts [format "Clock balance: aim %.3f ns slow, %.3f ns fast, the top's registers' mean" [dict get $aim slow] [dict get $aim fast]]
::set_to_aim [dict keys $::tap_means] $means $aim
::set_to_aim [dict keys $heads] [::element_means $heads] [::register_mean]

# Trim each partition on its own by an end stage or none, whichever leaves
# the smaller residual
set aim [::register_mean]
foreach name $::trunk_blocks {
  set last [::net_driver [[[$block findInst $name] findITerm clk] getNet]]
  set present [string match clkarm_end_* [[::net_driver [[$last findITerm A] getNet]] getName]]
  set choices {}
  foreach count [list $present [expr {1 - $present}]] {
    ::end_stages $name $count
    set mean [::partition_mean $name]
    lappend choices [list [expr {max(abs([dict get $mean slow] - [dict get $aim slow]) / $stage_slow, abs([dict get $mean fast] - [dict get $aim fast]) / $stage_fast)}] $count]
  }
  set count [lindex [lsort -real -index 0 $choices] 0 1]
  ::end_stages $name $count
  set mean [::partition_mean $name]
  puts [format "Clock balance: %s registers' mean %.3f ns slow, %.3f ns fast against %.3f / %.3f ns, %d end stages" $name \
    [dict get $mean slow] [dict get $mean fast] [dict get $aim slow] [dict get $aim fast] $count]
}

# Set each SRAM again SRAM_CLOCK_ADVANCE before the new mean of every
# register of both levels at slow, and as far before at fast in proportion
set aim [::all_register_mean]
set advance [dict create slow $::env(SRAM_CLOCK_ADVANCE) fast [expr {$::env(SRAM_CLOCK_ADVANCE) * [dict get $aim fast] / [dict get $aim slow]}]]
dict for {name pin} $::sram_clock_pins {
  set arrival {}
  set target {}
  foreach corner {slow fast} {
    dict set arrival $corner [::arrival_at [get_pins $name/$pin] $corner]
    dict set target $corner [expr {[dict get $aim $corner] - [dict get $advance $corner]}]
  }
  set count [::stages_to [::shortfall $target $arrival]]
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
  set size [::size_to $driver $::env(CLOCK_BALANCE_SIZES) [list ::pin_arrival $name/$pin] $target]
  set arrival [::pin_arrival $name/$pin]
  puts [format "Clock balance: %s/%s at %.3f ns slow, %.3f ns fast, %s at %s" $name $pin [dict get $arrival slow] [dict get $arrival fast] [$driver getName] $size]
}
puts "Clock balance: [llength [lsort -unique $::balance_cells]] cells added or sized, [llength [lsort -unique $::balance_nets]] nets changed"
