# Macro clock taps after the tree

# Clock each SRAM from the ungated tap whose arrival, plus its own buffer,
# lies SRAM_CLOCK_ADVANCE before the registers' mean. The early clock gives the
# SRAMs' long input hold, and their read data reach the capture flops sooner.
# Clock each hardened partition so that its registers, at its view's
# latency behind the pin, meet this level's mean.
set macro_pins $::sram_clock_pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  if {[info exists ::trunk_blocks] && [$inst getName] in $::trunk_blocks} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin_arrival [::slow_arrival [get_pins [$inst getName]/clk]]
  set registers [expr {$pin_arrival + [::block_latency_at [[$inst getMaster] getName] slow]}]
  puts [format "Block clock: %s pin at %.3f ns, its registers at %.3f ns, this level's mean %.3f ns" [$inst getName] $pin_arrival $registers $mean]
  if {abs($registers - $mean) <= $::env(BLOCK_CLOCK_TOLERANCE)} continue

  # Delay an early partition by buffers in series in front of its pin, one
  # at a time, until its registers reach the mean. A tap of the right
  # arrival is rarely within reach of the partitions' pins at the top.
  if {$registers < $mean && [info exists ::env(BLOCK_CLOCK_PAD)]} {
    set master [[ord::get_db] findMaster $::env(BLOCK_CLOCK_PAD)]
    set box [$iterm getBBox]
    set step 0
    while {$registers < $mean - $::env(BLOCK_CLOCK_TOLERANCE) / 2 && $step < 20} {
      set net [$iterm getNet]
      set pad [odb::dbInst_create $block $master "block_clkpad_[$inst getName]_$step"]
      set padded [odb::dbNet_create $block "block_clkpad_net_[$inst getName]_$step"]
      $padded setSigType CLOCK
      $iterm disconnect
      $iterm connect $padded
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $padded
      $pad setLocation [expr {[$box xMin] - round(($::env(MACRO_SIDE_HALO) + 10 + 6 * $step) * $dbu)}] [$box yMin]
      $pad setPlacementStatus PLACED
      estimate_parasitics -placement
      set pin_arrival [::slow_arrival [get_pins [$inst getName]/clk]]
      set registers [expr {$pin_arrival + [::block_latency_at [[$inst getMaster] getName] slow]}]
      incr step
    }
    puts [format "Block clock: %s padded by %d buffers, pin at %.3f ns, its registers at %.3f ns" [$inst getName] $step $pin_arrival $registers]
    continue
  }

  # Take the partition's pin off its tree net, with the buffers that fed it alone
  set net [$iterm getNet]
  $iterm disconnect
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set feeder [[lindex [$net getITerms] 0] getInst]
    if {![string match clk* [$feeder getName]]} break
    set upstream [[$feeder findITerm A] getNet]
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $net
    set net $upstream
  }
  dict set macro_pins [$inst getName] clk
}
# Return 1 where a tree buffer is fed from the clock pin through buffers
# alone, 0 where a clock gate stands on the way
proc ::ungated {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set buffer_delay 0.12
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![::ungated $inst]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= 7} continue
  lappend taps [list $net [::slow_arrival [get_pins [$inst getName]/X]] $inst]
}
set index 0
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  set master [[$macro getMaster] getName]
  set sram [string match RM_IHPSG13_* $master]
  if {$sram} {
    set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE)}]
  } else {
    set target [expr {$mean - [::block_latency_at $master slow]}]
  }

  # Find the clock pins' centre
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$macro findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [$box yMin]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  # Rank the taps by arrival against the target and by distance, 100 um
  # counting as 50 ps
  set best ""
  set nearest ""
  foreach tap $taps {
    lassign $tap net arrival
    set distance 1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      set distance [expr {min($distance, $d)}]
    }
    set cost [expr {abs($arrival + $buffer_delay - $target) + 0.5 * $distance / $dbu / 1000.0}]
    set entry [list $cost $net $arrival [expr {$distance / $dbu}] [lindex $tap 2]]
    if {$nearest eq "" || $distance < [lindex $nearest 3] * $dbu} {
      set nearest $entry
    }
    if {!$sram && $distance > $::env(BLOCK_CLOCK_REACH) * $dbu} continue
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best $entry
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  lassign $best cost tap arrival distance tap_driver

  # Drive the macro's clock pins from a buffer of their own: an SRAM's just
  # below its pin halo, a partition's beside the tap, driving the long wire
  set kind [expr {$sram ? "sram" : "block"}]
  set buffer [expr {$sram ? $::env(SRAM_CLOCK_BUFFER) : $::env(BLOCK_CLOCK_BUFFER)}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${kind}_clkbuf_$index"]
  set clock_net [odb::dbNet_create $block "${kind}_clk_$index"]
  $clock_net setSigType CLOCK
  [$driver findITerm A] connect $tap
  [$driver findITerm X] connect $clock_net
  foreach pin $pins {
    [$macro findITerm $pin] connect $clock_net
  }
  if {$sram} {
    # Put the buffer outside the SRAM edge that holds its pins
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set gap [expr {round($::env(MACRO_PIN_HALO) * $dbu) + 2 * $row_height}]
    set outline [$macro getBBox]
    set edges [list \
      [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
      [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
      [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
      [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] -> buffer_x buffer_y
    $driver setLocation $buffer_x $buffer_y
  } else {
    $driver setLocation [[$tap_driver getBBox] xMin] [[$tap_driver getBBox] yMin]
  }
  $driver setPlacementStatus PLACED
  puts [format "Macro clock: %s from %s (arrival %.3f ns, target %.3f ns, %.0f um away) through %s" $name [$tap getName] $arrival $target $distance [$driver getName]]
  incr index
}
global_connect
estimate_parasitics -placement
dict for {name pins} $macro_pins {
  foreach pin $pins {
    puts [format "Macro clock: %s/%s at %.3f ns" $name $pin [::slow_arrival [get_pins $name/$pin]]]
  }
}
