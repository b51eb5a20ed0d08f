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
