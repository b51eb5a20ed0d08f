# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] partition_diodes.tcl]

# Report the hold and capacitance figures that the ECO works on
proc ::report_eco {stage} {
  foreach corner {slow fast} {
    puts "ECO $stage: hold at $corner"
    report_checks -path_delay min -corner $corner -group_path_count 8 -format end
  }
  puts "ECO $stage: capacitance at slow"
  report_check_types -max_capacitance -corner slow -violators
  foreach pin $::dout_pins {
    set net [get_nets -of_objects $pin]
    puts [format "ECO %s: %s load %.2f fF at slow" $stage [get_full_name $pin] [expr {[sta::Net_capacitance $net slow max] * 1e15}]]
    report_checks -path_delay max -corner slow -through $pin -format end
  }
  report_worst_slack -max
  report_worst_slack -min
}

# Load both corners, the routed partition and the functional constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set spef_slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
set spef_fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
set ::clock_tree_built 1
foreach sdc $::env(SDC_func) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Open the routing for incremental changes, with the flow's layers and adjustments
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Balance the levels' clocks on these parasitics, where the level asks for
# it, and read the constraints again, since the port budgets count from the
# registers' mean arrival
set ::balance_cells {}
set ::balance_nets {}
if {$::env(ECO_CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] eco_clock.tcl]
  foreach sdc $::env(SDC_func) {
    source $sdc
  }
}

# Read the parasitics again, since the constraints asked for arrivals before
# the port loads were set
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# Find the last gate input on an endpoint's shortest path whose worst setup
# slack at slow through it can take a delay cell. An endpoint with too
# little setup slack for a cell at its own pin can still be delayed at a
# gate input that no setup-critical path passes.
proc ::hold_branch {endpoint corner} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint] 0]
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  foreach pin [lreverse [lrange $pins 1 end-1]] {
    if {[get_property $pin direction] ne "input"} continue
    set through [find_timing_paths -path_delay max -corner slow -through $pin]
    if {![llength $through]} continue
    set setup [get_property [lindex $through 0] slack]
    if {$setup >= $::env(ECO_SETUP_KEEP_SHORT)} {
      return [list $pin $setup]
    }
  }
  return {}
}

# Find the endpoints short of hold at either corner, over the margin, whose
# setup slack at slow can take a delay cell, or else a gate input on their
# shortest path that can
set hold_pins {}
set branch_of {}
set skipped {}
set hold_slack {}
set setup_slack {}
foreach corner {slow fast} {
  # Read every endpoint and slack before the next search, which frees these paths
  set ends [lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -slack_max $::env(ECO_HOLD_MARGIN)] {
    list [get_property $path endpoint] [get_property $path slack]
  }]
  foreach end $ends {
    lassign $end pin slack
    if {[$pin is_top_level_port] || [lsearch -exact $skipped $pin] >= 0} continue
    if {[dict exists $branch_of $pin]} {
      set pin [dict get $branch_of $pin]
    }
    if {[lsearch -exact $hold_pins $pin] >= 0} {
      dict set hold_slack $pin [expr {min($slack, [dict get $hold_slack $pin])}]
      continue
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
    if {$setup < $::env(ECO_SETUP_KEEP_SHORT)} {
      set branch [::hold_branch $pin $corner]
      if {$branch eq ""} {
        puts [format "ECO: %s short of hold at %s, kept as it is: setup slack %.3f ns at slow" [get_full_name $pin] $corner $setup]
        lappend skipped $pin
        continue
      }
      puts [format "ECO: %s short of hold at %s with setup slack %.3f ns at slow: delay cell at %s, setup slack %.3f ns through it" \
        [get_full_name $pin] $corner $setup [get_full_name [lindex $branch 0]] [lindex $branch 1]]
      dict set branch_of $pin [lindex $branch 0]
      lassign $branch pin setup
      if {[lsearch -exact $hold_pins $pin] >= 0} {
        dict set hold_slack $pin [expr {min($slack, [dict get $hold_slack $pin])}]
        continue
      }
    }
    lappend hold_pins $pin
    dict set hold_slack $pin $slack
    dict set setup_slack $pin $setup
  }
}

# Find the SRAM read pins loaded over the ECO's share of their limit
set dout_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(ECO_SRAM)" *] -filter "direction == output"] {
  set load [sta::Net_capacitance [get_nets -of_objects $pin] slow max]
  if {$load * 1e15 > $::env(ECO_DOUT_LOAD_FF)} {
    lappend dout_pins $pin
  }
}
set ::dout_pins $dout_pins

# Find the cell outputs over their capacitance limit at slow, which get a
# strong buffer beside them; the SRAMs' read pins are handled above
sta::redirect_string_begin
report_check_types -max_capacitance -corner slow -violators
set text [sta::redirect_string_end]
set load_pins {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [lsearch -exact $dout_pins $pin] >= 0} continue
  lappend load_pins $pin
}
puts "ECO: [llength $hold_pins] hold endpoints: [lmap pin $hold_pins {get_full_name $pin}]"

# Find the input ports whose nets exceed the slew limit at slow, with the
# driver that the constraints give them; each gets a strong buffer inside
# the port. The flow's repair leaves test_mode unbuffered, because case
# analysis holds it while placing, and its net runs over 3 mm to the four
# partitions and the reset bypass.
sta::redirect_string_begin
report_check_types -max_slew -corner slow -violators
set text [sta::redirect_string_end]
set port_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    set port [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name]]]
  }
  if {$port eq "" || [get_property $port direction] ne "input"} continue
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[lsearch -exact $port_nets $bterm] < 0} {
    lappend port_nets $bterm
  }
}

# Find the clock buffers that drive a register clock pin with more slew at
# slow than ECO_CLOCK_SLEW (ns), where the level asks for it; each moves to
# the middle of its loads
set clock_drivers {}
if {$::env(ECO_CLOCK_SLEW) > 0} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [lsearch -exact $clock_drivers $inst] >= 0} continue
    puts [format "ECO: %s slew %.3f ns at slow, from %s" [get_full_name $pin] [get_property $pin slew_max] [$inst getName]]
    lappend clock_drivers $inst
  }
}

# Find the clock gates whose registers arrive later than the level's
# registers on average by more than ECO_GATE_LATE (ns) at slow, where the
# level asks for it, and the tree builder's delay buffers (delaybuf_*) on
# the gate's feed that make up that lateness, at ECO_DELAYBUF_NS each. The
# feed is taken from ahead of them.
set gate_feeds {}
if {$::env(ECO_GATE_LATE) > 0} {
  set arrival {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrival [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  set values [dict values $arrival]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} continue
    # The registers behind the gate, through buffers
    set times {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set cell [$iterm getInst]
          if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            lappend next [[$cell findITerm X] getNet]
          } else {
            set name "[string map {\\ {}} [$cell getName]]/[[$iterm getMTerm] getName]"
            if {[dict exists $arrival $name]} {
              lappend times [dict get $arrival $name]
            }
          }
        }
      }
      set nets $next
    }
    if {[llength $times] == 0} continue
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$late <= $::env(ECO_GATE_LATE)} continue
    # Up the feed over buffers with one load, to the delay buffers' chain
    set entry [$gate findITerm CLK]
    while {1} {
      set driver [[$entry getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[string match delaybuf_* [$cell getName]]} break
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [llength [[$driver getNet] getITerms]] != 2} break
      set entry [$cell findITerm A]
    }
    set target "NULL"
    set count 0
    set driver [[$entry getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] && ($count + 1) * $::env(ECO_DELAYBUF_NS) <= $late} {
      set target [[[$driver getInst] findITerm A] getNet]
      incr count
      set driver [$target getFirstOutput]
    }
    puts [format "ECO: gate %s, %d registers %.3f ns after the mean at slow; %d delay buffers ahead of %s/%s" [$gate getName] [llength $times] $late $count [[$entry getInst] getName] [[$entry getMTerm] getName]]
    if {$count > 0} {
      lappend gate_feeds [list $entry $target]
    }
  }
}
puts "ECO: [llength $dout_pins] SRAM read pins: [lmap pin $dout_pins {get_full_name $pin}]"
puts "ECO: [llength $gate_feeds] gated clock feeds to take from ahead of delay buffers"
puts "ECO: [llength $clock_drivers] clock buffers to move to their loads"
puts "ECO: [llength $load_pins] outputs over their load limit: [lmap pin $load_pins {get_full_name $pin}]"
puts "ECO: [llength $port_nets] input ports over the slew limit: [lmap bterm $port_nets {$bterm getName}]"
if {[llength $::balance_cells] + [llength $::balance_nets] + [llength $hold_pins] + [llength $dout_pins] + [llength $load_pins] + [llength $port_nets] + [llength $clock_drivers] + [llength $gate_feeds] == 0} {
  error "nothing for the ECO to mend"
}
report_eco before

# Delay each short endpoint by a delay cell beside its register
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells $inst 1
}
set ::eco_added 0
foreach pin $hold_pins {
  set register [sta::sta_to_db_inst [$pin instance]]
  set location [lmap value [$register getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]

  # Put the cell by the pin of a partition, whose origin lies far from it
  if {[[$register getMaster] isBlock]} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  }
  # One short delay cell where it covers the miss, else a chain of long
  # ones, as many as the miss needs and the setup slack at slow allows
  set need [expr {$::env(ECO_HOLD_MARGIN) - [dict get $hold_slack $pin]}]
  set cells [list $::env(ECO_HOLD_CELL)]
  if {$need > $::env(ECO_HOLD_STEP)} {
    set count [expr {int(ceil($need / $::env(ECO_HOLD_LONG_STEP)))}]
    set room [expr {int(([dict get $setup_slack $pin] - $::env(ECO_SETUP_KEEP)) / $::env(ECO_HOLD_LONG_SLOW))}]
    if {$room >= 1} {
      set cells [lrepeat [expr {min($count, $room)}] $::env(ECO_HOLD_LONG_CELL)]
    }
  }
  puts [format "ECO: %s hold slack %.3f ns, setup slack %.3f ns: %s" [get_full_name $pin] [dict get $hold_slack $pin] [dict get $setup_slack $pin] $cells]
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location $location -buffer_name eco_hold -net_name eco_hold_net
    incr ::eco_added
  }
}

# Buffer each overloaded read pin just outside the SRAM's pin halo, so that
# the SRAM drives only a short stub and the buffer drives the capture flop.
foreach pin $dout_pins {
  set pin_box [[sta::sta_to_db_pin $pin] getBBox]
  set outline [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set gap [expr {$::env(MACRO_PIN_HALO) + 2.0}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $scale}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $scale}]
  set edges [list \
    [list [expr {$x - [$outline xMin] / $scale}] [expr {[$outline xMin] / $scale - $gap}] $y] \
    [list [expr {[$outline xMax] / $scale - $x}] [expr {[$outline xMax] / $scale + $gap}] $y] \
    [list [expr {$y - [$outline yMin] / $scale}] $x [expr {[$outline yMin] / $scale - $gap}]] \
    [list [expr {[$outline yMax] / $scale - $y}] $x [expr {[$outline yMax] / $scale + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
  insert_buffer -buffer_cell $::env(ECO_DOUT_BUFFER) -net [get_nets -of_objects $pin] \
    -location [list $x $y] -buffer_name eco_dout -net_name eco_dout_net
}

# Buffer each overloaded output beside its cell, so that it drives a stub
# and the buffer drives the net
foreach pin $load_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_nets -of_objects $pin] \
    -location $location -buffer_name eco_load -net_name eco_load_net
}

# Buffer each slow input port 20 um inside its die edge
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
foreach bterm $port_nets {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  set edges [list \
    [list [expr {$x - [$die xMin] / $scale}] [expr {[$die xMin] / $scale + 20}] $y] \
    [list [expr {[$die xMax] / $scale - $x}] [expr {[$die xMax] / $scale - 20}] $y] \
    [list [expr {$y - [$die yMin] / $scale}] $x [expr {[$die yMin] / $scale + 20}]] \
    [list [expr {[$die yMax] / $scale - $y}] $x [expr {[$die yMax] / $scale - 20}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name eco_port -net_name eco_port_net
}

set own_cells [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
if {$own_cells != $::eco_added + [llength $dout_pins] + [llength $load_pins] + [llength $port_nets]} {
  error "the ECO added $own_cells cells"
}

# Repair setup on sign-off's parasitics where the level asks for it: sizing
# and buffers on the failing paths. New nets are estimated from the
# platform's layer resistance and capacitance.
set resized {}
if {$::env(ECO_SETUP_REPAIR)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  puts "ECO: setup repair added [expr {[llength [$block getInsts]] - [dict size $masters]}] cells and resized [llength $resized]"
}

# A diode beside each gate on a partition output that has none near it,
# the ECO's new cells among them
set ::eco_diodes [::partition_load_diodes eco_diode $::env(DIODE_REACH)]
puts "ECO: $::eco_diodes diodes beside gates on partition outputs"

# Move each slow clock buffer to the middle of its loads
foreach inst $clock_drivers {
  set net [[$inst findITerm X] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  lappend resized $inst
  puts "ECO: [$inst getName] moved to the middle of its $count loads"

  # Size a weak pad up as well, since a weak pad moved alone can still give
  # its registers too much slew.
  set strengths {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set master [[$inst getMaster] getName]
  if {[lsearch $strengths $master] < [lsearch $strengths $::env(ECO_CLOCK_SLEW_BUFFER)]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(ECO_CLOCK_SLEW_BUFFER)]
    puts "ECO: [$inst getName] sized from $master to $::env(ECO_CLOCK_SLEW_BUFFER)"
  }
}

# Take each late gate's feed from ahead of its delay buffers
set rewired {}
foreach feed $gate_feeds {
  lassign $feed entry target
  lappend rewired [$entry getNet] $target
  $entry disconnect
  $entry connect $target
  puts "ECO: [[$entry getInst] getName]/[[$entry getMTerm] getName] now fed from [$target getName]"
}

# Legalise the new and resized cells alone: lock every other placed cell
# around the placer
lappend resized {*}$::balance_cells
lappend rewired {*}$::balance_nets
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells $inst]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
::legalise_new $locked $new_cells ECO

# Drop the wires of every net on a new or resized cell, and route them again
set touched {}
foreach net $rewired {
  dict set touched [$net getName] $net
}
foreach inst [concat $new_cells $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
::route_touched $touched ECO 6_eco

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database, then time it on the flow's own extraction
write_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco.spef
report_eco after
