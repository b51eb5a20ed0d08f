# Clock adjustments and timing repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the registers' clock latencies at the slow corner, in ns
proc ::slow_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $pin [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $found
}

# Return the rising clock arrival at the slow corner on a pin, in ns
proc ::slow_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get [lindex [dict values $times] 0] slow] * 1e9}]
}

set latencies [::slow_latencies]
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "Clock: %d registers, mean %.3f, earliest %.3f, latest %.3f ns at slow" [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Return the latest clock-tree arc of a hardened block's view at the slow
# corner, in ns: the arrival at its registers, where the earliest arc is
# that of its early SRAMs and clock gates.
proc ::block_latency {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match ${master}_* [file tail $file]]} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
      return $latency
    }
  }
  error "no clock-tree arc in the slow view of $master"
}

# Clock each SRAM from the ungated tap whose arrival, plus its own buffer,
# lies SRAM_CLOCK_ADVANCE before the registers' mean. The early clock gives the
# SRAMs' long input hold, and their read data reach the capture flops sooner.
# Clock each hardened partition so that its registers, at its view's
# latency behind the pin, meet this level's mean.
set macro_pins $::sram_clock_pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue

  # Take the partition's pin off its tree net, with the buffers that fed it alone
  set pin_arrival [::slow_arrival [get_pins [$inst getName]/clk]]
  set registers [expr {$pin_arrival + [::block_latency [[$inst getMaster] getName]]}]
  puts [format "Block clock: %s pin at %.3f ns, its registers at %.3f ns, this level's mean %.3f ns" [$inst getName] $pin_arrival $registers $mean]
  if {abs($registers - $mean) <= $::env(BLOCK_CLOCK_TOLERANCE)} continue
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
    set target [expr {$mean - [::block_latency $master]}]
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
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $driver setLocation $x [expr {$y - round($::env(MACRO_PIN_HALO) * $dbu) - 2 * $row_height}]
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

# Delay the registers that are more than CLOCK_SPREAD before the latest,
# with a buffer ahead of each group of them on one net, and again in each
# of CLOCK_PAD_ROUNDS rounds while they stay early. The tree builder
# balances the gated branches against the free ones only coarsely, and
# hangs some registers on upper levels of the tree. Each buffer is resized
# until its registers fall inside the window, or taken out where even the
# strongest makes them later than the latest.
set latencies [::slow_latencies]
set latest [tcl::mathfunc::max {*}[dict values $latencies]]
set floor [expr {$latest - $::env(CLOCK_SPREAD)}]
set pads {}
set index 0
for {set round 0} {$round < $::env(CLOCK_PAD_ROUNDS)} {incr round} {
  set latencies [::slow_latencies]
  set early {}
  dict for {pin latency} $latencies {
    if {$latency < $floor} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set strengths [lrange {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [lsearch {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $::env(CLOCK_PAD_WEAKEST)] end]
  dict for {net loads} $early {
    set source [sta::sta_to_db_net [get_nets $net]]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]
    set start [expr {min(1, [llength $strengths] - 1)}]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $strengths $start]] clkpad_$index]
    set padded [odb::dbNet_create $block clkpad_net_$index]
    $padded setSigType CLOCK
    foreach pin $loads {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $padded
    }
    [$pad findITerm A] connect $source
    [$pad findITerm X] connect $padded
    $pad setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
    $pad setPlacementStatus PLACED
    dict set pads clkpad_$index [list $start $loads]
    incr index
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set latencies [::slow_latencies]
    dict for {pad entry} $pads {
      lassign $entry strength loads
      set times {}
      foreach pin $loads {
        if {[dict exists $latencies $pin]} { lappend times [dict get $latencies $pin] }
      }
      set inst [$block findInst $pad]
      if {[tcl::mathfunc::max {*}$times] > $latest} {
        incr strength
        if {$strength == [llength $strengths]} {
          set source [[$inst findITerm A] getNet]
          set padded [[$inst findITerm X] getNet]
          foreach iterm [$padded getITerms] {
            if {[$iterm getInst] ne $inst} {
              $iterm disconnect
              $iterm connect $source
            }
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $padded
          dict unset pads $pad
          continue
        }
      } elseif {[tcl::mathfunc::min {*}$times] < $floor && $strength > 0 && $pass < 2} {
        incr strength -1
      } else {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $strengths $strength]]
      dict set pads $pad [list $strength $loads]
    }
  }
}
puts "Clock: [dict size $pads] buffers ahead of early registers"
global_connect
estimate_parasitics -placement
set values [dict values [::slow_latencies]]
puts [format "Clock: mean %.3f, earliest %.3f, latest %.3f ns at slow" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Read the constraints again now that the tree is built, so that port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach part $::env(FLOW_SDC_PARTS) {
  source $part
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
