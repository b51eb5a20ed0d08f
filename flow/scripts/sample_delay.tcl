# Sample link delay line

# The converter launches on the edge at the clk pin and the capture
# registers see that edge a whole tree later, so every sample input gets the
# same chain of delay cells between its input buffer and its registers. The
# chain is sized from the inputs' own slacks with no chain, so that slow
# setup and fast hold keep equal margins. The stock hold repair would stop
# each bit at zero margin, and each at its own delay.
set ports [get_ports $::env(SAMPLE_DELAY_PORTS)]
set long_cell [[ord::get_db] findMaster $::env(SAMPLE_DELAY_CELL)]
set trim_cell [[ord::get_db] findMaster $::env(SAMPLE_TRIM_CELL)]
set trim_ratio $::env(SAMPLE_TRIM_RATIO)

# Return the worst setup slack at slow and hold slack at fast of the inputs
proc ::sample_slacks {ports} {
  set setup {}
  set hold {}
  foreach port $ports {
    foreach {kind corner} {max slow min fast} {
      set path [lindex [find_timing_paths -from $port -path_delay $kind -corner $corner] 0]
      if {$path eq ""} {
        error "Sample delay: no $kind path from [get_full_name $port] at $corner"
      }
      if {$kind eq "max"} {
        lappend setup [get_property $path slack]
      } else {
        lappend hold [get_property $path slack]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Return the input pins on a net
proc ::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the net after each input's port buffer and its loads
set lines {}
foreach port $ports {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set loads [::net_loads $net]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    set loads [::net_loads $net]
  }
  if {![llength $loads]} {
    error "Sample delay: [get_full_name $port] drives nothing"
  }
  dict set lines [get_full_name $port] [list $net $loads {}]
}

# Put a chain of long cells and trim cells ahead of each line's loads,
# spread from the driver towards the loads
proc ::build_chains {count trims} {
  upvar 1 lines lines long_cell long_cell trim_cell trim_cell
  set block [ord::get_db_block]
  dict for {port line} $lines {
    lassign $line net loads cells
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    foreach inst $cells {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    set start {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set start [[$iterm getInst] getLocation]
      }
    }
    if {![llength $start]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set start [list [$box xMin] [$box yMin]]
    }
    lassign $start start_x start_y
    set end_x 0
    set end_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr end_x $x
      incr end_y $y
    }
    set end_x [expr {$end_x / [llength $loads]}]
    set end_y [expr {$end_y / [llength $loads]}]
    set total [expr {$count + $trims}]
    set cells {}
    set feed $net
    set name [regsub -all {[^A-Za-z0-9]} $port _]
    for {set index 0} {$index < $total} {incr index} {
      set master [expr {$index < $count ? $long_cell : $trim_cell}]
      set inst [odb::dbInst_create $block $master sample_delay_${name}_$index]
      set output [odb::dbNet_create $block sample_delay_${name}_net_$index]
      [$inst findITerm A] connect $feed
      [$inst findITerm X] connect $output
      set share [expr {($index + 0.5) / $total}]
      $inst setLocation [expr {int($start_x + $share * ($end_x - $start_x))}] [expr {int($start_y + $share * ($end_y - $start_y))}]
      $inst setPlacementStatus PLACED
      lappend cells $inst
      set feed $output
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    dict set lines $port [list $net $loads $cells]
  }
  global_connect
  estimate_parasitics -placement
}

# Measure the inputs with no chain and with a trial chain
lassign [::sample_slacks $ports] setup_bare hold_bare
puts [format "Sample delay: no chain, setup %.3f ns at slow, hold %.3f ns at fast" $setup_bare $hold_bare]
set trial $::env(SAMPLE_DELAY_TRIAL)
::build_chains $trial 0
lassign [::sample_slacks $ports] setup_trial hold_trial
set long_slow [expr {($setup_bare - $setup_trial) / $trial}]
set long_fast [expr {($hold_trial - $hold_bare) / $trial}]
puts [format "Sample delay: %d long cells, setup %.3f ns at slow, hold %.3f ns at fast, %.3f and %.3f ns a cell" \
  $trial $setup_trial $hold_trial $long_slow $long_fast]

# Choose the chain that leaves the larger of the two smaller margins. A trim
# cell is taken as SAMPLE_TRIM_RATIO of a long cell at both corners. Setup
# keeps SAMPLE_SETUP_ALLOWANCE (ns) more, since the routed chain runs slower
# at slow than the trial on placement parasitics.
set allowance $::env(SAMPLE_SETUP_ALLOWANCE)
set best {}
for {set count 0} {$count <= 2 * $trial + 4} {incr count} {
  for {set trims 0} {$trims <= 4} {incr trims} {
    set cells [expr {$count + $trim_ratio * $trims}]
    set margin [expr {min($setup_bare - $allowance - $cells * $long_slow, $hold_bare + $cells * $long_fast)}]
    if {![llength $best] || $margin > [lindex $best 0]} {
      set best [list $margin $count $trims]
    }
  }
}
lassign $best margin count trims
::build_chains $count $trims

# Keep the resizer from sizing or taking out any cell of the lines
dict for {port line} $lines {
  lassign $line net loads cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
}

lassign [::sample_slacks $ports] setup_final hold_final
puts [format "Sample delay: %d long and %d trim cells on each of %d inputs, setup %.3f ns at slow, hold %.3f ns at fast (expected %.3f)" \
  $count $trims [dict size $lines] $setup_final $hold_final $margin]

# Keep the stock hold repair off the sample link in the flow's own
# constraints, since the chain sets its hold. After global routing the
# repair's estimate can see these inputs short of hold at fast where
# sign-off does not, and a delay cell ahead of one input alone would break
# the equal chains. Sign-off times this hold in full.
set_false_path -hold -from $ports
