# Functional ECO on a routed layout

source $::env(SCRIPTS_DIR)/load.tcl

source [file join [file dirname [info script]] eco_touched.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Load both corners, the start layout, its parasitics and the functional constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FUNCTIONAL_ECO_START_ODB)
source $::env(FUNCTIONAL_ECO_CONES)
source $::env(FUNCTIONAL_ECO_CONES_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the buffers out of both cones, since the flow removes synthesis
# buffers and adds its own: a net behind a buffer is the buffer's input
proc ::unbuffer {cone} {
  set cells [dict get $cone cells]
  set alias {}
  dict for {name cell} $cells {
    lassign $cell master pins
    if {[string match sg13g2_buf_* $master]} {
      dict set alias [dict get $pins X] [dict get $pins A]
      dict unset cells $name
    }
  }
  set root {}
  foreach net [dict keys $alias] {
    set source $net
    while {[dict exists $alias $source]} {
      set source [dict get $alias $source]
    }
    dict set root $net $source
  }
  set rewritten {}
  dict for {name cell} $cells {
    lassign $cell master pins
    set mapped {}
    foreach {pin net} $pins {
      lappend mapped $pin [expr {[dict exists $root $net] ? [dict get $root $net] : $net}]
    }
    dict set rewritten $name [list $master $mapped]
  }
  set targets {}
  foreach target [dict get $cone targets] {
    lassign $target kind name net
    lappend targets [list $kind $name [expr {[dict exists $root $net] ? [dict get $root $net] : $net}]]
  }
  return [dict create targets $targets leaves [dict get $cone leaves] cells $rewritten]
}
set ::cones_patched [::unbuffer $::cones_patched]
set ::cones_start [::unbuffer $::cones_start]
set ::clock_tree_built 1
foreach sdc $::env(SDC_func) {
  source $sdc
}
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FUNCTIONAL_ECO_START_SPEF)
read_spef -corner fast $::env(FUNCTIONAL_ECO_START_SPEF)

# Pin directions of a master
proc ::outputs_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  return $outputs
}

# Index the start netlist's cone cells by master and inputs, for those
# still in the layout with a master of the same function
proc ::same_function {a b} {
  regsub {_[0-9]+$} $a {} a
  regsub {_[0-9]+$} $b {} b
  return [expr {$a eq $b}]
}

set start_index {}
set ::start_drivers {}
dict for {name cell} [dict get $::cones_start cells] {
  lassign $cell master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![::same_function $master [[$inst getMaster] getName]]} continue
  set outputs [::outputs_of $master]
  set inputs {}
  set driven {}
  foreach {pin net} $pins {
    if {$pin in $outputs} {
      lappend driven $pin $net
    } else {
      lappend inputs [list $pin $net]
    }
  }
  dict set start_index "$master [lsort $inputs]" [list $name $driven]
  foreach {pin net} $driven {
    dict set ::start_drivers $net [list pin $name $pin]
  }
}

# Find each patched net in the layout by the cell that drives it in
# the start netlist, which keeps its name in the layout
set ::target_nets {}
set start_targets {}
foreach target [dict get $::cones_start targets] {
  dict set start_targets [lrange $target 0 1] [lindex $target 2]
}
foreach target [dict get $::cones_patched targets] {
  lassign $target kind name net
  if {$kind ne "net"} continue
  set start_net [dict get $start_targets [list net $name]]
  if {![dict exists $::start_drivers $start_net]} {
    error "net $name has no driver in the start netlist that the layout keeps"
  }
  lassign [dict get $::start_drivers $start_net] -> driver pin
  set layout [[[$block findInst $driver] findITerm $pin] getNet]
  dict set ::target_nets $name [list $layout $driver $pin]
}

# Hand-written gates and load moves of the targets file. A gate line names
# a new cell, its master and each pin's net; a net is a register's RTL name
# (its Q output in the layout) or a new net of the patch. A loads line moves
# every load of a register's Q output to a new net.
proc ::find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    # the layout writes a bus bit's brackets with backslashes
    if {[string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}
set ::gates {}
set ::load_moves {}
set handle [open $::env(FUNCTIONAL_ECO_TARGETS)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    register - net {}
    gate {
      if {[llength $line] < 4} {
        error "unreadable gate line in $::env(FUNCTIONAL_ECO_TARGETS): $line"
      }
      set pins {}
      foreach pair [lrange $line 3 end] {
        if {![regexp {^([A-Z_0-9]+)=(.+)$} $pair -> pin net]} {
          error "unreadable pin $pair in $::env(FUNCTIONAL_ECO_TARGETS): $line"
        }
        lappend pins $pin $net
      }
      if {[$db findMaster [lindex $line 2]] eq "NULL"} {
        error "no master [lindex $line 2] for gate [lindex $line 1]"
      }
      lappend ::gates [list [lindex $line 1] [lindex $line 2] $pins]
    }
    loads {
      if {[llength $line] != 3} {
        error "unreadable loads line in $::env(FUNCTIONAL_ECO_TARGETS): $line"
      }
      set register [::find_register $block [lindex $line 1]]
      if {[[$register findITerm Q_N] getNet] ne "NULL"} {
        error "register [lindex $line 1] drives Q_N, which a loads line does not move"
      }
      lappend ::load_moves [list $register [lindex $line 2]]
    }
    default {
      error "unreadable line in $::env(FUNCTIONAL_ECO_TARGETS): $line"
    }
  }
}
close $handle

# Time the patched registers' data pins and the paths through the patched nets
set ::touched_checks {}
foreach target [dict get $::cones_patched targets] {
  lassign $target kind name net
  if {$kind eq "register"} {
    lappend ::touched_checks [list pin "$name/D"]
  } else {
    lappend ::touched_checks [list net [[lindex [dict get $::target_nets $name] 0] getName]]
  }
}
foreach move $::load_moves {
  lappend ::touched_checks [list net [[[[lindex $move 0] findITerm Q] getNet] getName]]
}
report_touched before

# Match the patched cones to the start netlist's from their inputs up: a
# patched cell equals a start cell of the same master on equal inputs
set equal {}
set start_leaf_nets {}
dict for {net leaf} [dict get $::cones_start leaves] {
  dict set start_leaf_nets $leaf $net
}
dict for {net leaf} [dict get $::cones_patched leaves] {
  if {[dict exists $start_leaf_nets $leaf]} {
    dict set equal $net [dict get $start_leaf_nets $leaf]
  }
}
foreach target [dict get $::cones_patched targets] {
  lassign $target kind name net
  if {$kind eq "net"} {
    dict set equal $net [dict get $start_targets [list net $name]]
  }
}
set matched {}
set progress 1
while {$progress} {
  set progress 0
  dict for {name cell} [dict get $::cones_patched cells] {
    if {[dict exists $matched $name]} continue
    lassign $cell master pins
    set outputs [::outputs_of $master]
    set inputs {}
    set driven {}
    set known 1
    foreach {pin net} $pins {
      if {$pin in $outputs} {
        lappend driven $pin $net
      } elseif {[dict exists $equal $net]} {
        lappend inputs [list $pin [dict get $equal $net]]
      } else {
        set known 0
      }
    }
    if {!$known || ![dict exists $start_index "$master [lsort $inputs]"]} continue
    lassign [dict get $start_index "$master [lsort $inputs]"] start start_driven
    dict set matched $name $start
    foreach {pin net} $driven {
      dict set equal $net [dict get $start_driven $pin]
    }
    set progress 1
  }
}
puts "Functional ECO: [dict size $matched] of [dict size [dict get $::cones_patched cells]] patched cone cells are in the layout already"

# Find the layout's net for a patched net that the layout has already
proc ::layout_net {block net} {
  if {[dict exists $::cones_patched leaves $net]} {
    set leaf [dict get $::cones_patched leaves $net]
  } elseif {[dict exists $::equal $net] && [dict exists $::start_drivers [dict get $::equal $net]]} {
    set leaf [dict get $::start_drivers [dict get $::equal $net]]
  } else {
    return ""
  }
  if {[lindex $leaf 0] eq "port"} {
    set bterm [$block findBTerm [lindex $leaf 1]]
    if {$bterm eq "NULL"} {
      error "port [lindex $leaf 1] is not in the layout"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst [lindex $leaf 1]]
  if {$inst eq "NULL"} {
    error "cone input [lindex $leaf 1] is not in the layout"
  }
  set layout [[$inst findITerm [lindex $leaf 2]] getNet]
  if {$layout eq "NULL"} {
    error "cone input [lindex $leaf 1]/[lindex $leaf 2] has no net in the layout"
  }
  return $layout
}
set ::equal $equal

# Open the routing for incremental changes, with the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Add the patched cells that the layout lacks, with nets of their own
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set added {}
set new_nets {}
set index 0
dict for {name cell} [dict get $::cones_patched cells] {
  if {[dict exists $matched $name]} continue
  lassign $cell master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_functional_$index"]
  incr index
  dict set added $name $inst
}
proc ::net_for {block net} {
  if {[dict exists $::new_nets $net]} {
    return [dict get $::new_nets $net]
  }
  set layout [::layout_net $block $net]
  if {$layout eq ""} {
    set layout [odb::dbNet_create $block "eco_functional_net_[dict size $::new_nets]"]
    dict set ::new_nets $net $layout
  }
  return $layout
}
set ::new_nets {}

# Drive each patched net from its new cone: its old driver moves to a net
# of its own, which the sweep below then removes with what only it fed
set old_nets {}
foreach target [dict get $::cones_patched targets] {
  lassign $target kind name net
  if {$kind ne "net"} continue
  lassign [dict get $::target_nets $name] layout driver pin
  set output [[$block findInst $driver] findITerm $pin]
  $output disconnect
  set dead [odb::dbNet_create $block "eco_functional_dead_[llength $old_nets]"]
  $output connect $dead
  lappend old_nets $dead
  dict set ::new_nets $net $layout
  puts "Functional ECO: net $name ([$layout getName]) now driven by its patched cone, no longer by $driver/$pin"
}
dict for {name inst} $added {
  foreach {pin net} [lindex [dict get $::cones_patched cells $name] 1] {
    [$inst findITerm $pin] connect [::net_for $block $net]
  }
}

# Add the hand-written gates on nets of their own, and move the named
# registers' loads to their new nets
set ::gate_nets {}
set ::gate_outputs {}
foreach gate $::gates {
  lassign $gate name master pins
  set outputs [::outputs_of $master]
  foreach {pin net} $pins {
    if {$pin in $outputs} {
      if {[dict exists $::gate_outputs $net]} {
        error "net $net of the targets file has two drivers"
      }
      dict set ::gate_outputs $net $name
    }
  }
}
foreach move $::load_moves {
  if {![dict exists $::gate_outputs [lindex $move 1]]} {
    error "loads go to net [lindex $move 1], which no gate of the targets file drives"
  }
}
proc ::gate_net {block net} {
  if {[dict exists $::gate_nets $net]} {
    return [dict get $::gate_nets $net]
  }
  if {[dict exists $::gate_outputs $net]} {
    set layout [odb::dbNet_create $block "eco_functional_net_$net"]
  } else {
    set layout [[[::find_register $block $net] findITerm Q] getNet]
    if {$layout eq "NULL"} {
      error "register $net drives no net"
    }
  }
  dict set ::gate_nets $net $layout
  return $layout
}
foreach gate $::gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_functional_gate_$name"]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect [::gate_net $block $net]
  }
  dict set added "gate_$name" $inst
  puts "Functional ECO: gate $name $master $pins"
}
set moved_loads 0
foreach move $::load_moves {
  lassign $move register net
  set old [[$register findITerm Q] getNet]
  set new [::gate_net $block $net]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    # The scan path keeps the register's own output
    if {![$iterm isInputSignal] || [string match eco_functional_* [$inst getName]]
        || [string match sg13g2_antennanp* [[$inst getMaster] getName]]
        || [[$iterm getMTerm] getName] eq "SCD"} continue
    $iterm disconnect
    $iterm connect $new
    puts "Functional ECO: [$inst getName]/[[$iterm getMTerm] getName] from [$old getName] to [$new getName]"
    incr moved_loads
  }
  if {$moved_loads == 0} {
    error "register [$register getName] has no load for the loads line to move"
  }
  lappend ::touched_checks [list net [$new getName]]
}
set ::moved_nets [lmap move $::load_moves {[[lindex $move 0] findITerm Q] getNet}]

# Give the new cells their own buffer on any start net that they take
# over its fanout limit, since the start cells are held in the repair below
set buffered 0
foreach net [$block getNets] {
  if {[string match eco_functional_net_* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set new_loads {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match eco_functional_* [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$loads <= $::env(FUNCTIONAL_ECO_MAX_FANOUT) || [llength $new_loads] < 2} continue
  set buffer [odb::dbInst_create $block [$db findMaster $::env(FUNCTIONAL_ECO_FANOUT_BUFFER)] "eco_functional_fanout_$buffered"]
  set output [odb::dbNet_create $block "eco_functional_net_fanout_$buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  dict set added "fanout_$buffered" $buffer
  puts "Functional ECO: [$net getName] drove $loads pins: [llength $new_loads] new ones moved behind [$buffer getName]"
  incr buffered
}

# Feed each patched register from its new cone
set rewired [concat [lmap name [dict keys $::target_nets] {lindex [dict get $::target_nets $name] 0}] $::moved_nets]
foreach target [dict get $::cones_patched targets] {
  lassign $target kind name net
  if {$kind ne "register"} continue
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "patched register $name is not in the layout"
  }
  set data [$register findITerm D]
  set old [$data getNet]
  set new [::net_for $block $net]
  if {$old eq $new} {
    error "the patch leaves $name as it is"
  }
  $data disconnect
  $data connect $new
  lappend old_nets $old
  lappend rewired $new
  puts "Functional ECO: $name/D from [$old getName] to [$new getName]"
}

# Remove the gates that no longer drive anything, with the antenna diodes
# on their nets, back from the registers' old data nets
proc ::net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}
set removed {}
set lost_loads {}
# Nets go by name on the stack, since one net can be reached twice and its
# handle is gone once it is destroyed
set stack [lmap net $old_nets {$net getName}]
while {[llength $stack] > 0} {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [::net_loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ([[$driver getMaster] isBlock] || [regexp {^sg13g2_(s?dfrbp|dfrbpq|dllrq|s?lgcp)_} [[$driver getMaster] getName]])} {
    error "[$driver getName] would be left driving nothing"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend stack [$input getName]
        dict set lost_loads [$input getName] 1
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
  }
  dict unset lost_loads [$net getName]
  odb::dbNet_destroy $net
}
puts "Functional ECO: [dict size $added] cells added, [llength $removed] removed"
foreach cell $removed {
  puts "Functional ECO: removed [lindex $cell 0] [lindex $cell 1]"
}

# Place each new cell at the mean of the cells that it connects to, new
# cells taking their neighbours' places in turn
proc ::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set place {}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $place $neighbour]} {
          lassign [dict get $place $neighbour] x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE" && ![string match eco_functional_* [$neighbour getName]]} {
          lassign [::centre $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Put the new cells there before legalising
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {name inst} $added {
  if {![dict exists $place $inst]} {
    error "new cell [$inst getName] is connected to nothing placed"
  }
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - $row_height / 2)}]
  $inst setPlacementStatus PLACED
}

# Size and buffer the new logic alone on the placement's estimate: every
# start cell and net is held, so the repair can change only the new cells
# and the nets between them
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set free {}
foreach target [dict get $::cones_patched targets] {
  lassign $target kind name net
  if {$kind ne "register"} continue
  set register [$block findInst $name]
  dict set free $register [[$register getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![dict exists $free $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match eco_functional_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set margins {}
foreach {option name} {-slew_margin SLEW_MARGIN -cap_margin CAP_MARGIN} {
  if {[info exists ::env($name)]} {
    lappend margins $option $::env($name)
  }
}
repair_design -max_wire_length $::env(FUNCTIONAL_ECO_WIRE_LENGTH) {*}$margins -verbose
repair_timing -setup -setup_margin $::env(FUNCTIONAL_ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(FUNCTIONAL_ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning

# Size up the new cells on the touched paths that still miss the margin,
# one drive step a round: the repair above stops at the worst endpoints,
# which lie in held logic, and leaves the new cells at their synthesis size
proc ::next_size {master_name} {
  if {![regexp {^(.*_)([0-9]+)$} $master_name -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set other [string range $name [string length $family] end]
      if {[string first $family $name] != 0 || ![string is digit -strict $other]} continue
      if {$other <= $size || [lsearch -exact $::dont_use $name] >= 0} continue
      if {$best eq "" || $other < $best_size} {
        set best $name
        set best_size $other
      }
    }
  }
  return $best
}
set ::dont_use $::env(DONT_USE_CELLS)
set sized 0
for {set round 0} {$round < $::env(FUNCTIONAL_ECO_SIZE_ROUNDS)} {incr round} {
  set candidates {}
  foreach check $::touched_checks {
    lassign $check kind name
    set where [expr {$kind eq "pin" ? [list -to [get_pins $name]] : [list -through [get_nets $name]]}]
    foreach path [find_timing_paths -path_delay max -corner slow {*}$where -group_path_count 50 -endpoint_path_count 1 -slack_max $::env(FUNCTIONAL_ECO_SETUP_MARGIN)] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $start_names [$inst getName]] || [dict exists $candidates $inst]} continue
        dict set candidates $inst 1
      }
    }
  }
  set changed 0
  foreach inst [dict keys $candidates] {
    set bigger [::next_size [[$inst getMaster] getName]]
    if {$bigger eq ""} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    incr changed
  }
  puts "Functional ECO: size round $round: [dict size $candidates] new cells on short paths, $changed sized up"
  incr sized $changed
  if {$changed == 0} break
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# The patched registers are left free so that their data pins can take a
# buffer, but they keep their masters: a resized one is set back
dict for {register master} $free {
  if {[[$register getMaster] getName] ne $master} {
    puts "Functional ECO: [$register getName] set back from [[$register getMaster] getName] to $master"
    replace_cell [get_cells [$register getName]] [lindex [get_lib_cells */$master] 0]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "Functional ECO: [llength $new_cells] new cells after the repair of the new logic"

# Clear the fill where the new cells go, four cell widths each side and
# one row above and below
set fill_rows {}
foreach fill [$block getInsts] {
  if {![string match FILLER_* [$fill getName]]} continue
  dict lappend fill_rows [[$fill getBBox] yMin] $fill
}
set fill_removed {}
foreach inst $new_cells {
  lassign [::centre $inst] x y
  set width [[$inst getMaster] getWidth]
  set x_low [expr {$x - 4 * $width}]
  set x_high [expr {$x + 4 * $width}]
  set y_low [expr {$y - 1.5 * $row_height}]
  set y_high [expr {$y + 1.5 * $row_height}]
  dict for {row fills} $fill_rows {
    if {$row + $row_height < $y_low || $row > $y_high} continue
    set kept {}
    foreach fill $fills {
      set box [$fill getBBox]
      if {[$box xMax] < $x_low || [$box xMin] > $x_high} {
        lappend kept $fill
        continue
      }
      lappend fill_removed [$fill getName]
      odb::dbInst_destroy $fill
    }
    dict set fill_rows $row $kept
  }
}
puts "Functional ECO: [llength $fill_removed] fill cells cleared"

# Legalise the new cells alone: lock every other placed cell around the placer
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
::legalise_new $locked $new_cells "Functional ECO"

# Drop the wires of every net on a new cell and of every net that lost a
# load, and route them again
set touched {}
foreach net $rewired {
  dict set touched [$net getName] $net
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name flag} $lost_loads {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
::route_touched $touched "Functional ECO" 6_functional

# Write the routed database: the fill goes in in a session of its own,
# since filler_placement crashed once after the incremental global route
write_db $::env(RESULTS_DIR)/6_functional_routed.odb

# Name the checks of the touched logic for the fill session
set handle [open $::env(RESULTS_DIR)/6_functional_checks.tcl w]
puts $handle "# Generated by flow/scripts/eco_functional.tcl"
puts $handle [list set ::touched_checks $::touched_checks]
close $handle

# List the start cells that the ECO removed, for the sign-off's frozen check
set handle [open $::env(RESULTS_DIR)/6_functional_removed.txt w]
foreach cell $removed {
  puts $handle "gate [lindex $cell 0] [lindex $cell 1]"
}
foreach fill $fill_removed {
  puts $handle "fill $fill"
}
close $handle
puts "Functional ECO: summary: [llength $new_cells] cells added ([dict size $added] from the patched cones), [llength $removed] removed, 0 resized, 0 moved, [dict size $touched] nets rerouted, [llength $fill_removed] fill cells cleared"
exit
