# Legalisation and incremental route of an ECO's cells

# Legalise with the LOCKED cells held, free them again, and log where each
# new cell went
proc ::legalise_new {locked new_cells label} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst $new_cells {
    puts "$label: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {expr {$value / $scale}}]"
  }
  check_placement -verbose
  global_connect
}

# Drop the wires of the touched nets, route them again and repair antennas
# on the new wires, rerouting after each round. LABEL starts the log line,
# and STEM names the route and antenna reports.
proc ::route_touched {touched label stem} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$label: [dict size $touched] nets rerouted: [dict keys $touched]"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }
}
