# East column regions

source [file join [file dirname [info script]] units.tcl]

# Count the partitions on a register's data input or output
proc ::east_port_register {inst} {
  set partitions {}
  foreach name {D Q} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        set partition [[$other getInst] getName]
        if {$partition ni $partitions} {
          lappend partitions $partition
        }
      }
    }
  }
  return [llength $partitions]
}

# Return the index of a mask's one set bit, or -1
proc ::east_group_index {mask} {
  if {$mask == 0 || ($mask & ($mask - 1)) != 0} {
    return -1
  }
  for {set index 0} {(1 << $index) != $mask} {incr index} {}
  return $index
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
  foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box yMin] < $gap_south - $side_halo || [$box yMax] > $gap_north + $side_halo} {
      error "East column: [$bterm getName] lies outside the gap between the SRAMs"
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

  # Sort the east units' registers into the plan's groups. The port lane
  # keeps every register on one partition's pins and the merger, whose
  # registers load straight from one band's receive registers: held in a
  # lane of its own north of the packetizer, it drew 64 bits of two bands'
  # words past the lower SRAM's north half, where global routing overflowed
  # (top-p1). The deskew reader's cross-band control, the out buffer's
  # control and the packetizer each take a compact box at mid height, since
  # in lanes 1 to 2.7 mm tall the trees of flush, discard and out_ready put
  # up to 3.4 ns of buffers on paths between units (top-p2). Only the
  # SRAMs' capture and write-data registers stay in the lane by their pins.
  set home {
    u_deskew_reader east_ports
    u_merger        east_ports
    u_out_buffer    east_buffer_control
    u_packetizer    east_packetizer
    u_axis_out      east_axis
  }
  set unit_groups {
    u_deskew_reader {east_ports east_reader_control}
    u_merger        {east_ports}
    u_out_buffer    {east_buffer_control east_out_buffer}
    u_packetizer    {east_packetizer east_ports}
    u_axis_out      {east_axis}
  }
  set groups {east_ports east_reader_control east_buffer_control east_packetizer east_out_buffer east_axis}
  set reader_control {words_ok aligned spacing returning ovf_armed block fresh flush frame_lock_last}
  set sram_registers {a_capture b_capture a_din}
  set units [dict create]
  set group_of [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
    set unit [::unit_of $inst]
    if {![dict exists $home $unit]} continue
    dict set units $inst $unit
    if {![$master isSequential]} continue
    set register ""
    regexp {^\\?u_[a-z_]+[.\\]+([a-z_]+)} [$inst getName] -> register
    set bands [::east_port_register $inst]
    if {$bands > 1} {
      set name east_reader_control
    } elseif {$bands == 1} {
      set name east_ports
    } elseif {$unit eq "u_deskew_reader" && $register in $reader_control} {
      set name east_reader_control
    } elseif {$unit eq "u_out_buffer" && $register in $sram_registers} {
      set name east_out_buffer
    } else {
      set name [dict get $home $unit]
    }
    dict set group_of $inst $name
  }

  # Spread the groups over the logic as the units were spread. A gate goes
  # with the one group that its cone ends on, or with the one group that
  # both feeds it and is fed by it. A reader gate fed by the cross-band
  # registers joins them, and any other reader gate stays in the port lane,
  # so that each band's compares sit by its own registers and one bit per
  # band reaches the box.
  set saved_end $::unit_end
  set saved_logic $::unit_logic
  set ::unit_end [dict map {inst bit} $::unit_end {expr 0}]
  dict for {inst name} $group_of {
    dict set ::unit_end $inst [expr {1 << [lsearch -exact $groups $name]}]
  }
  set ::unit_logic [dict map {inst masks} $::unit_logic {list 0 0}]
  set group_passes [::unit_cones $block]
  set control_bit [expr {1 << [lsearch -exact $groups east_reader_control]}]
  dict for {inst unit} $units {
    if {[dict exists $group_of $inst]} continue
    lassign [dict get $::unit_logic $inst] back ahead
    set name [lindex $groups [::east_group_index $ahead]]
    if {$name eq ""} {
      set name [lindex $groups [::east_group_index [expr {$ahead & $back}]]]
    }
    if {$unit eq "u_deskew_reader" && ($name eq "" || $name eq "east_ports")} {
      set name [expr {($back & $control_bit) ? "east_reader_control" : "east_ports"}]
    }
    if {$name eq "" || $name ni [dict get $unit_groups $unit]} {
      set name [dict get $home $unit]
    }
    dict set group_of $inst $name
  }
  set ::unit_end $saved_end
  set ::unit_logic $saved_logic

  # Total each group's cells and area
  set members [dict create]
  set area [dict create]
  foreach name $groups {
    dict set members $name {}
    dict set area $name 0.0
  }
  dict for {inst name} $group_of {
    set master [$inst getMaster]
    dict lappend members $name $inst
    dict set area $name [expr {[dict get $area $name] + [$master getWidth] * double([$master getHeight])}]
  }
  puts "East column: groups found in $group_passes passes"

  # Size the lanes along the column from their cells' area at the density:
  # the port lane along the partitions' edge over all read pins and the
  # SRAM lane along the SRAMs' pin faces
  set reach [expr {round($::env(EAST_PIN_REACH) * $dbu)}]
  set ports_south [expr {$pins_south - $reach}]
  set ports_north [expr {$pins_north + $reach}]
  set ports_east [expr {$column_west + round([dict get $area east_ports] / ($density * ($ports_north - $ports_south)))}]
  set buffer_west [expr {$sram_face - round([dict get $area east_out_buffer] / ($density * ($sram_north - $sram_south)))}]
  set lane [expr {$buffer_west - $ports_east}]
  if {$lane < 60 * $dbu} {
    error "East column: [expr {$lane / double($dbu)}] um left between the port lane and the SRAM lane"
  }

  # Stack the boxes between the lanes, each the lane's width and its
  # height from its area at the density. The reader's control is centred
  # on the AXI gap, with the out buffer's control south of it and the
  # packetizer north, so that flush and discard reach both over one edge
  # and out_ready reaches the packetizer from the gap. Every region is one
  # rectangle: global placement takes a region of two boxes as their
  # bounding box, and it piled the out buffer's control into the
  # packetizer's band at up to 98% (first trial of top-p3).
  set middle [expr {($gap_south + $gap_north) / 2}]
  set heights [dict map {name cell_area} $area {expr {round($cell_area / ($density * $lane))}}]
  set control_south [expr {$middle - [dict get $heights east_reader_control] / 2}]
  set control_north [expr {$control_south + [dict get $heights east_reader_control]}]
  set buffer_south [expr {$control_south - [dict get $heights east_buffer_control]}]
  set packetizer_north [expr {$control_north + [dict get $heights east_packetizer]}]
  set boxes [dict create \
    east_ports [list $column_west $ports_south $ports_east $ports_north] \
    east_buffer_control [list $ports_east $buffer_south $buffer_west $control_south] \
    east_reader_control [list $ports_east $control_south $buffer_west $control_north] \
    east_packetizer [list $ports_east $control_north $buffer_west $packetizer_north] \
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
    puts [format "East column: %-19s %5d cells, %6.0f um2 in (%.1f, %.1f) to (%.1f, %.1f) um, %.1f%% full" $name \
      [llength [dict get $members $name]] [expr {[dict get $area $name] / $dbu / $dbu}] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {100 * $fill}]]
  }
  puts "East column: units found in $passes passes"
}

::east_column_regions [ord::get_db_block]
