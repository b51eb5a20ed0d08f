# Clock pads after the tree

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
    [$pad findITerm X] connect $padded

    # Put further buffers ahead of the pad where the group is early by more
    # than one stage, so that it reaches the window in this round. With one
    # pad a round, the registers by the clock pin stay early after the last
    # round.
    set feed $source
    if {[info exists ::env(CLOCK_PAD_STAGE)]} {
      set times [lmap pin $loads {dict get $latencies $pin}]
      set stages [expr {min(8, int(($floor - [tcl::mathfunc::min {*}$times]) / $::env(CLOCK_PAD_STAGE)) - 1)}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set chain [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_WEAKEST)] clkpad_chain_${index}_$stage]
        set chain_net [odb::dbNet_create $block clkpad_chain_net_${index}_$stage]
        $chain_net setSigType CLOCK
        [$chain findITerm A] connect $feed
        [$chain findITerm X] connect $chain_net
        $chain setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
        $chain setPlacementStatus PLACED
        set feed $chain_net
      }
    }
    [$pad findITerm A] connect $feed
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
          ::bypass $inst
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
