# East column regions

source [file join [file dirname [info script]] units.tcl]

# Return whether a register's data input or output is on a partition's pin
proc ::east_port_register {inst} {
  foreach name {D Q} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Put the east units' cells into regions of their lanes, each box sized
# from its cells' area at EAST_DENSITY, and list them in ::east_members
proc ::east_column_regions {block} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set density $::env(EAST_DENSITY)
  set passes [::unit_find $block]

  # Find the partitions, the SRAMs and the AXI pins
  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4 || [llength $srams] != 2} {
    error "East column: expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
  }
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  lassign $srams lower upper

  # Bound the column: the partitions' east edge and the SRAMs' pin face,
  # each with its halo, and the AXI pins' gap between the SRAMs' halos
  set side_halo [expr {round($::env(MACRO_SIDE_HALO) * $dbu)}]
  set column_west [expr {[tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]] + $side_halo}]
  set sram_face [expr {[tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]] - round($::env(MACRO_PIN_HALO) * $dbu)}]
  set sram_south [expr {[[$lower getBBox] yMin] - $side_halo}]
  set sram_north [expr {[[$upper getBBox] yMax] + $side_halo}]
  set gap_south [expr {[[$lower getBBox] yMax] + $side_halo}]
  set gap_north [expr {[[$upper getBBox] yMin] - $side_halo}]

  # Check the AXI pins once they are placed. The pass before pin placement
  # finds none placed and leaves the check to the next.
  set axis_pins {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    lappend axis_pins $bterm
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $axis_pins] == 0} {
    error "East column: no m_axis_* pin found"
  }
  if {[llength $unplaced] == [llength $axis_pins]} {
    puts "East column: the [llength $axis_pins] m_axis_* pins are not placed yet, their gap check is left to the next pass"
  } elseif {[llength $unplaced] > 0} {
    error "East column: [llength $unplaced] of the m_axis_* pins not placed, among them [lindex $unplaced 0]"
  } else {
    foreach bterm $axis_pins {
      set box [$bterm getBBox]
      if {[$box yMin] < $gap_south - $side_halo || [$box yMax] > $gap_north + $side_halo} {
        error "East column: [$bterm getName] lies outside the gap between the SRAMs"
      }
    }
  }

  # Span the partitions' east-edge read pins
  set pins_south [$core yMax]
  set pins_north [$core yMin]
  foreach inst $partitions {
    set edge [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      if {[$box xMax] < $edge - $side_halo} continue
      set pins_south [expr {min($pins_south, [$box yMin])}]
      set pins_north [expr {max($pins_north, [$box yMax])}]
    }
  }
  if {$pins_north <= $pins_south} {
    error "East column: no read pins found on the partitions' east edges"
  }

  # Sort the east units' cells into the plan's groups. The port lane takes
  # the deskew reader, every register on a partition's pin and the merger,
  # whose registers load straight from one band's receive registers. In a
  # lane of its own north of the packetizer the merger would draw 64 bits of
  # two bands' words past the lower SRAM's north half, where global routing
  # overflows.
  set plan {
    east_ports      {u_deskew_reader u_merger}
    east_packetizer {u_packetizer}
    east_out_buffer {u_out_buffer}
    east_axis       {u_axis_out}
  }
  set members [dict create]
  set area [dict create]
  set group_of [dict create]
  dict for {name units} $plan {
    dict set members $name {}
    dict set area $name 0.0
    foreach unit $units {
      dict set group_of $unit $name
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
    set unit [::unit_of $inst]
    if {![dict exists $group_of $unit]} continue
    set name [dict get $group_of $unit]
    if {[$master isSequential] && [::east_port_register $inst]} {
      set name east_ports
    }
    dict lappend members $name $inst
    dict set area $name [expr {[dict get $area $name] + [$master getWidth] * double([$master getHeight])}]
  }

  # Size each box from its cells' area at the density, in data-flow order:
  # the port lane along the partitions' edge over all read pins, the out
  # buffer's lane along the SRAMs' pin faces, and the packetizer between
  # them centred on the gap
  set reach [expr {round($::env(EAST_PIN_REACH) * $dbu)}]
  set ports_south [expr {$pins_south - $reach}]
  set ports_north [expr {$pins_north + $reach}]
  set ports_east [expr {$column_west + round([dict get $area east_ports] / ($density * ($ports_north - $ports_south)))}]
  set buffer_west [expr {$sram_face - round([dict get $area east_out_buffer] / ($density * ($sram_north - $sram_south)))}]
  set lane [expr {$buffer_west - $ports_east}]
  if {$lane < 20 * $dbu} {
    error "East column: [expr {$lane / double($dbu)}] um left between the port lane and the out buffer's lane"
  }
  set middle [expr {($gap_south + $gap_north) / 2}]
  set packetizer_height [expr {round([dict get $area east_packetizer] / ($density * $lane))}]
  set packetizer_south [expr {$middle - $packetizer_height / 2}]
  set packetizer_north [expr {$packetizer_south + $packetizer_height}]
  set boxes [dict create \
    east_ports [list $column_west $ports_south $ports_east $ports_north] \
    east_packetizer [list $ports_east $packetizer_south $buffer_west $packetizer_north] \
    east_out_buffer [list $buffer_west $sram_south $sram_face $sram_north] \
    east_axis [list $sram_face $gap_south [$core xMax] $gap_north]]

  # Make the regions and report their fill
  set ::east_members [dict create]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set fill [expr {[dict get $area $name] / (($x1 - $x0) * double($y1 - $y0))}]
    if {$fill > $density + 0.005} {
      error [format "East column: %s fills %.1f%% of its box, over the %.0f%% allowed" $name [expr {100 * $fill}] [expr {100 * $density}]]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
      $group addInst $inst
      dict set ::east_members $inst $name
    }
    puts [format "East column: %-15s %5d cells, %6.0f um2 in (%.1f, %.1f) to (%.1f, %.1f) um, %.1f%% full" $name \
      [llength [dict get $members $name]] [expr {[dict get $area $name] / $dbu / $dbu}] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {100 * $fill}]]
  }
  puts "East column: units found in $passes passes"
}

::east_column_regions [ord::get_db_block]
