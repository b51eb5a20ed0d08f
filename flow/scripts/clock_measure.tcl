# Clock balance measures

# Return the number of trim stages for a shortfall at both corners: the mean
# of the slow and the fast shortfall, each in stages of that corner's delay,
# so that a group balanced at slow is not left off at fast by the cells'
# larger fall in delay. The caller sets stage_slow and stage_fast.
proc ::stages_for {ahead} {
  upvar 1 stage_slow stage_slow stage_fast stage_fast
  return [expr {int(round(([dict get $ahead slow] / $stage_slow + [dict get $ahead fast] / $stage_fast) / 2))}]
}

proc ::shortfall {target mean} {
  return [dict create slow [expr {[dict get $target slow] - [dict get $mean slow]}] fast [expr {[dict get $target fast] - [dict get $mean fast]}]]
}

# Return the tap group above a register's clock pin, or "" where none is
proc ::tap_of {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clktap_* [$driver getName]]} {
      return [string range [$driver getName] 7 end]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the latencies of the registers at both corners, in ns
proc ::corner_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found $pin [dict create slow [expr {[dict get $corners slow] * 1e9}] fast [expr {[dict get $corners fast] * 1e9}]]
    }
  }
  return $found
}

# Return the rising clock arrival on a pin at a corner, in ns
proc ::arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get [lindex [dict values $times] 0] $corner] * 1e9}]
}

# Return the latest clock-tree arc of a hardened block's view at a corner
proc ::block_latency_at {master corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![string match ${master}_* [file tail $file]]} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
      return $latency
    }
  }
  error "no clock-tree arc in the $corner view of $master"
}

# Return each tap group's mean register latency at both corners
proc ::group_means {} {
  set sums {}
  dict for {pin corners} [::corner_latencies] {
    set group [::tap_of [sta::sta_to_db_pin $pin]]
    if {$group eq ""} continue
    dict lappend sums $group $corners
  }
  set means {}
  dict for {group values} $sums {
    foreach corner {slow fast} {
      set total 0.0
      foreach entry $values { set total [expr {$total + [dict get $entry $corner]}] }
      dict set means $group $corner [expr {$total / [llength $values]}]
    }
  }
  return $means
}

# Take a buffer out of a clock net, its loads back on its input's net, and
# return that net
proc ::bypass {inst} {
  set feed [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $feed
}
