# Top units of every cell

# Find the top's units from their cells' names, one mask bit each
proc ::unit_bits {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^\\?(u_[a-z_]+)[.\\]} [$inst getName] -> unit] && $unit ni $names} {
      lappend names $unit
    }
  }
  set ::unit_names [lsort $names]
}

# Return the unit bit of a named cell, or 0 for a partition or an unnamed cell
proc ::unit_bit {inst} {
  if {![regexp {^\\?(u_[a-z_]+)[.\\]} [$inst getName] -> unit]} {
    return 0
  }
  return [expr {1 << [lsearch -exact $::unit_names $unit]}]
}

# Return the unit of a mask with exactly one bit set
proc ::unit_single {mask} {
  if {$mask == 0 || ($mask & ($mask - 1)) != 0} {
    return ""
  }
  for {set index 0} {(1 << $index) != $mask} {incr index} {}
  return [lindex $::unit_names $index]
}

# Find the cells that end cones: registers, clock gates, SRAMs and
# partitions. Registers and SRAMs take their unit's bit, and partitions
# and ports end a cone without one.
proc ::unit_classify {block} {
  set ::unit_end {}
  set ::unit_logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set ::unit_end $inst [expr {[string match RM_IHPSG13_* [$master getName]] ? [::unit_bit $inst] : 0}]
    } elseif {[$master isSequential]} {
      dict set ::unit_end $inst [::unit_bit $inst]
    } elseif {![$inst isFixed] && [string match CORE* [$master getType]]} {
      dict set ::unit_logic $inst {0 0}
    }
  }
}

# Spread the masks over the logic: back is the units of the registers
# that drive a cell through logic alone, ahead those of the registers that
# it drives. Large nets such as the reset are left out.
proc ::unit_cones {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      lappend nets [list $driver $loads]
    }
  }
  for {set pass 1} {$pass <= 200} {incr pass} {
    set changed 0
    foreach entry $nets {
      lassign $entry driver loads
      if {[dict exists $::unit_end $driver]} {
        set back [dict get $::unit_end $driver]
      } elseif {[dict exists $::unit_logic $driver]} {
        set back [lindex [dict get $::unit_logic $driver] 0]
      } else {
        set back 0
      }
      set ahead 0
      foreach load $loads {
        if {[dict exists $::unit_end $load]} {
          set ahead [expr {$ahead | [dict get $::unit_end $load]}]
        } elseif {[dict exists $::unit_logic $load]} {
          lassign [dict get $::unit_logic $load] load_back load_ahead
          set ahead [expr {$ahead | $load_ahead}]
          if {($load_back | $back) != $load_back} {
            dict set ::unit_logic $load [list [expr {$load_back | $back}] $load_ahead]
            incr changed
          }
        }
      }
      if {[dict exists $::unit_logic $driver]} {
        lassign [dict get $::unit_logic $driver] driver_back driver_ahead
        if {($driver_ahead | $ahead) != $driver_ahead} {
          dict set ::unit_logic $driver [list $driver_back [expr {$driver_ahead | $ahead}]]
          incr changed
        }
      }
    }
    if {$changed == 0} {
      return $pass
    }
  }
  error "Units: the cones did not settle in 200 passes"
}

# Give each cell its unit. A cell whose cone ahead ends in one unit alone
# belongs to it, and so does one that drives only ports and partitions
# from one unit, or joins units and is fed by one of them.
proc ::unit_of {inst} {
  if {[dict exists $::unit_end $inst]} {
    return [::unit_single [dict get $::unit_end $inst]]
  }
  if {![dict exists $::unit_logic $inst]} {
    return ""
  }
  lassign [dict get $::unit_logic $inst] back ahead
  set unit [::unit_single $ahead]
  if {$unit eq "" && $ahead == 0} {
    set unit [::unit_single $back]
  }
  if {$unit eq "" && $ahead != 0} {
    set unit [::unit_single [expr {$ahead & $back}]]
  }
  return $unit
}

# Find every cell's unit
proc ::unit_find {block} {
  ::unit_bits $block
  ::unit_classify $block
  return [::unit_cones $block]
}

# List each cell that has a unit, one line of cell and unit name each
proc ::unit_list {block} {
  set lines {}
  foreach inst [$block getInsts] {
    set unit [::unit_of $inst]
    if {$unit ne ""} {
      lappend lines "[$inst getName] $unit"
    }
  }
  return [join $lines \n]
}
