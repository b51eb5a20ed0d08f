# Top after global placement

# Drop the column regions and close the channels again
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Bring the deskew reader back into the east column. Free in global
# placement, its frame length registers and their compare followed the
# parser's bus into the west column, and the freshness path crossed the die
# twice, 1.3 ns short at placement (top-r7). Moving every cell that the
# regions' vote gave to the east column broke chains of logic whose votes
# alternate, such as the parser's word count into the packetizer (-10.8 ns),
# and so did moving all unnamed logic that the deskew reader's registers
# reach (-6.8 and -5.7 ns); moving its registers alone left the compare in
# the west (-1.18 ns at sign-off). So the deskew reader's registers move with
# the logic between its own registers alone: each unnamed cell whose fan-in
# and fan-out cones, up to the nearest registers, ports, SRAMs and
# partitions, end only on the deskew reader's registers. Each cell west of
# the column goes to the column's west edge at its height, spread over
# 40 um, for detailed placement to legalize.
if {[info exists ::regions_east_edge]} {
  set edge $::regions_east_edge
  set own 1
  set other 2
  set unit_of {}
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
      dict set unit_of $inst $other
    } elseif {[$master isSequential]} {
      dict set unit_of $inst [expr {[regexp {^\\?u_deskew_reader[.\\]} [$inst getName]] ? $own : $other}]
    } elseif {![$inst isFixed] && [string match CORE* [$master getType]]} {
      dict set logic $inst [list 0 0]
    }
  }

  # The end masks of a pin's net, looking back to its driver (side 0) or
  # forward to its loads (side 1)
  proc ::cone_mask {net inst side unit_of logic} {
    set mask 0
    if {[llength [$net getBTerms]] > 0} { set mask 2 }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell eq $inst} continue
      if {$side == 0 && ![$iterm isOutputSignal]} continue
      if {$side == 1 && ![$iterm isInputSignal]} continue
      if {[dict exists $unit_of $cell]} {
        set mask [expr {$mask | [dict get $unit_of $cell]}]
      } elseif {[dict exists $logic $cell]} {
        set mask [expr {$mask | [lindex [dict get $logic $cell] $side]}]
      }
    }
    return $mask
  }
  for {set pass 0} {$pass < 200} {incr pass} {
    set changed 0
    dict for {inst masks} $logic {
      lassign $masks back ahead
      set new_back $back
      set new_ahead $ahead
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
          set new_back [expr {$new_back | [::cone_mask $net $inst 0 $unit_of $logic]}]
        } elseif {[$iterm isOutputSignal]} {
          set new_ahead [expr {$new_ahead | [::cone_mask $net $inst 1 $unit_of $logic]}]
        }
      }
      if {$new_back != $back || $new_ahead != $ahead} {
        dict set logic $inst [list $new_back $new_ahead]
        incr changed
      }
    }
    if {$changed == 0} break
  }
  if {$changed != 0} {
    error "the deskew reader's cones did not settle in $pass passes"
  }
  set moved 0
  set registers 0
  foreach inst [$block getInsts] {
    if {[dict exists $unit_of $inst]} {
      if {[dict get $unit_of $inst] != $own} continue
      incr registers
    } elseif {[dict exists $logic $inst]} {
      lassign [dict get $logic $inst] back ahead
      if {($back | $ahead) != $own} continue
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $edge} continue
    $inst setLocation [expr {$edge + ($moved % 8) * 5 * [$block getDbUnitsPerMicron]}] $y
    incr moved
  }
  puts "Regions: $moved cells of the deskew reader's $registers registers and their own logic moved into the east column, cones settled in $pass passes"
}
# Bring registers back to their logic where their input is the tight side.
# Placed by wire length alone, a register sits anywhere between the gate
# that feeds it and its loads, since its one input net and its output net
# weigh alike, and fixed loads such as a partition's pins pull it to them.
# u_cfg_parser.frame_write[3] stood 1.7 mm north of the parser's logic, by
# u_band3's pins, and its input gate drove 175 fF with 1.13 ns of slew into
# it, the top's worst setup path at sign-off (top-s1), where its output
# had 3.5 ns to spare. A register whose input gate lies more than 300 um
# away, whose input has less than 1 ns of setup slack on this placement,
# and whose output has 2 ns more and at least 1 ns, moves with that gate, where the gate
# drives it alone, to the gate's own inputs' drivers. The long net is then
# the register's output, which the placement repair buffers. The deskew
# reader's registers stay where the rule above put them.
proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set moved_registers 0
set farthest 0
set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst isFixed]} continue
  if {[info exists unit_of] && [dict exists $unit_of $inst] && [dict get $unit_of $inst] == $own} continue
  set data [$inst findITerm D]
  set output [$inst findITerm Q]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set gate [::driver_of [$data getNet]]
  if {$gate eq "" || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) < 300 * $dbu} continue
  set name [$inst getName]
  set sta_name [string map {\\ {}} $name]
  set data_slack [get_property [get_pins $sta_name/D] slack_max]
  set output_slack [get_property [get_pins $sta_name/Q] slack_max]
  if {$data_slack eq "" || $output_slack eq "" || $data_slack >= 1.0 || $output_slack < max(1.0, $data_slack + 2.0)} continue
  # The gate moves along where it drives the register alone
  set movers [list $inst]
  set target [list $gate_x $gate_y]
  if {[llength [[$data getNet] getITerms]] == 2} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [::driver_of [$iterm getNet]]
      if {$source eq "" || [[$source getMaster] isBlock]} continue
      lassign [$source getLocation] source_x source_y
      incr sum_x $source_x
      incr sum_y $source_y
      incr count
    }
    if {$count > 0} {
      set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      lappend movers $gate
    }
  }
  set distance [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu)}]
  lappend moves [list $movers $target]
  puts [format "Register moves: %s by %.0f um, input slack %.3f ns, output slack %.3f ns" $name $distance $data_slack $output_slack]
  incr moved_registers
  set farthest [expr {max($farthest, $distance)}]
}
foreach move $moves {
  lassign $move movers target
  foreach mover $movers {
    $mover setLocation {*}$target
  }
}
puts [format "Register moves: %d registers moved back to their logic, up to %.0f um" $moved_registers $farthest]

source [file join [file dirname [info script]] channels.tcl]

# Return the scan flops that timing-driven placement upsized, so that the
# stitch below takes every one of them; repair sizes them again later.
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set family [regsub {_[0-9]+$} $::env(SCAN_FLOP) {}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${family}_* $master] && $master ne $::env(SCAN_FLOP)} {
    $inst swapMaster $scan_master
  }
}

# Stitch the scan chains on the final global placement. Placed without its
# pins, the top's logic lands anywhere, and chains stitched on that pull
# registers of the west column across the die to the east column.
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

# Join the new buffers to the supplies
global_connect
