# Flat timing of both levels

# Settings come from flat_timing.py through the environment
set root $env(FLAT_ROOT)
set top_out $env(FLAT_TOP_OUT)
set part_out $env(FLAT_PART_OUT)
set instances $env(FLAT_INSTANCES)
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set reports $env(FLAT_REPORTS)
file mkdir $reports

proc emit {args} { puts "FLAT\t[join $args \t]" }
proc ns {seconds} { format %.4f [sta::time_sta_ui $seconds] }
proc step {text} { puts "flat: $text ([clock format [clock seconds] -format %H:%M:%S])" }

# Read the libraries and both levels' netlists
step "reading $corner libraries and netlists"
foreach lib $env(FLAT_LIBS) { read_liberty $lib }
read_verilog $part_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design -no_black_boxes $env(FLAT_TOP_MODULE)

# Check that every partition copy is linked to the partition's netlist
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { error "instance $instance not found in the top" }
  set leaves [llength [get_cells -quiet $instance/*]]
  emit linked $instance [get_property $cell ref_name] $leaves
}
emit cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# Annotate the top's nets, then each copy's, so that nets across the boundary are joined
proc read_parasitics {} {
  global top_out part_out instances corner
  read_spef $top_out/parasitics/$corner.spef
  foreach instance $instances { read_spef -path $instance $part_out/parasitics/$corner.spef }
}
step "reading parasitics"
read_parasitics

# Read the top's constraints for the mode, as its sign-off does
step "reading the $mode constraints"
set ::clock_tree_built 1
cd $root
foreach sdc $env(FLAT_SDC) { source $sdc }
cd $reports

# Record the register that the port budgets count from
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    emit reference [get_full_name $pin] [format %.4f [get_property $pin arrival_max_rise]] [format %.4f [get_property $pin arrival_min_rise]]
  }
}

# Propagate the clocks with OCV and the asynchronous and gating checks
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Hold each copy's BIST select at 1 in bist, as the partition's own BIST
# constraints do, so that its SRAMs run from their BIST ports. The top's
# pattern */A_BIST_EN reaches only the top's own SRAMs in a linked hierarchy.
if {$mode eq "bist"} {
  foreach instance $instances {
    set selects {}
    foreach pin [get_pins [list $instance/*/A_BIST_EN $instance/*/B_BIST_EN]] {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      while {[get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      }
      lappend selects [get_full_name $driver]
    }
    set selects [lsort -unique $selects]
    set_case_analysis 1 [get_pins $selects]
    emit bist_select $instance [llength $selects] {*}$selects
  }
}

# Read the parasitics again, since the constraints changed port loads after the first read
step "reading parasitics again"
read_parasitics

# Count drivers without parasitics whose net has loads
step "checking annotation"
report_parasitic_annotation -report_unannotated > annotation.rpt
set loaded 0
set floating 0
set annotation [split [read [set channel [open annotation.rpt]]] \n]
close $channel
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    emit annotation_found [string map {" " _} $kind] $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  set others 0
  if {$net ni {"" NULL}} { set others [expr {[llength [get_pins -of_objects $net]] - 1}] }
  if {$others > 0} {
    incr loaded
    if {$loaded <= 20} { emit unannotated_loaded $name [get_full_name $net] }
  } else {
    incr floating
  }
}
emit annotation $loaded $floating

# Check that the test controls reach every register and clock gate of both levels
step "checking case analysis"
set expected [expr {$mode eq "scan_shift" ? 1 : 0}]
set scan_enables [get_pins -hierarchical */SCE]
set wrong 0
foreach pin $scan_enables {
  if {[sta::pin_sim_logic_value $pin] ne $expected} { incr wrong }
}
emit scan_enable [llength $scan_enables] $expected $wrong
if {$mode eq "bist"} {
  set bist_enables [get_pins -hierarchical {*/A_BIST_EN */B_BIST_EN}]
  set wrong 0
  foreach pin $bist_enables {
    if {[sta::pin_sim_logic_value $pin] ne 1} { incr wrong }
  }
  emit bist_enable [llength $bist_enables] $wrong
}

# Time the whole design
step "timing"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pin} -digits 3 > setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pin} -digits 3 > hold.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > check_setup.rpt
set channel [open check_setup.rpt]
emit setup_check [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
close $channel
foreach side {max min} {
  emit total $side [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]
}

# Sort every endpoint's worst path by the levels of its two ends, so that
# paths inside each copy and across the boundary are reported apart
proc level {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

# Return the clock pin of the register that drives or owns a pin, or nothing
proc register_clock {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return "" }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  return ""
}

set crossings {}
foreach side {max min} {
  set kinds {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set kind [level $from]
    if {[level $to] ne $kind} {
      set kind [level $from]_to_[level $to]
      set direction [expr {[level $from] eq "top" ? "top_to_partition" : ([level $to] eq "top" ? "partition_to_top" : "partition_to_partition")}]
      set start_pin [get_property $end startpoint]
      set capture [get_property $end endpoint_clock_pin]
      set registers [expr {[$end is_check] && $capture ni {"" NULL} && [register_clock $start_pin] ne ""}]
      if {$registers && (![dict exists $crossings $direction,$side] || $slack < [lindex [dict get $crossings $direction,$side] 0])} {
        dict set crossings $direction,$side [list $slack $start_pin [get_property $end endpoint] $capture [$end check_role]]
      }
    }
    if {![dict exists $kinds $kind]} { dict set kinds $kind [list 1e9 {} {} {} 0 0 0] }
    lassign [dict get $kinds $kind] worst start finish role count failing total
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$slack < $worst} { lassign [list $slack $from $to [$end check_role]] worst start finish role }
    dict set kinds $kind [list $worst $start $finish $role $count $failing $total]
  }
  dict for {kind fields} $kinds {
    lassign $fields worst start finish role count failing total
    emit kind $kind $side [format %.4f $worst] $start $finish $role $count $failing [format %.4f $total]
  }
}

# Time the worst path between registers across the boundary in each
# direction again without common path pessimism removal. The path ends of
# a search are freed by the next one, so keep only pins between searches.
step "timing the worst boundary paths without CRPR"
proc arrival {pin edge} {
  if {$pin in {"" NULL}} { return 0.0 }
  return [format %.4f [get_property $pin arrival_${edge}_rise]]
}

# Collect the worst path of each direction and check
set worst {}
foreach direction {top_to_partition partition_to_top} {
  foreach side {max min} {
    if {[dict exists $crossings $direction,$side]} {
      lappend worst [list $direction $side {*}[dict get $crossings $direction,$side]]
    } else {
      emit crossing_none $direction $side
    }
  }
}

# Switch the removal off once for all of them, since each switch retimes the design
set plain {}
set ::sta_crpr_enabled 0
foreach entry $worst {
  lassign $entry direction side slack start finish capture role
  set launch [register_clock $start]
  set from [expr {$launch eq "" ? $start : [get_cells -of_objects $start]}]
  lappend plain [get_property [lindex [find_timing_paths -from $from -to $finish -path_delay $side] 0] slack]
}
set ::sta_crpr_enabled 1
foreach entry $worst figure $plain {
  lassign $entry direction side slack start finish capture role
  set launch [register_clock $start]
  set from [expr {$launch eq "" ? $start : [get_cells -of_objects $start]}]
  set again [get_property [lindex [find_timing_paths -from $from -to $finish -path_delay $side] 0] slack]
  if {abs($again - $slack) > 1e-3} { error "boundary path $direction $side reads $again on its own against $slack" }
  set launch_edge [expr {$side eq "max" ? "max" : "min"}]
  set capture_edge [expr {$side eq "max" ? "min" : "max"}]
  emit crossing $direction $side [format %.4f $slack] [format %.4f $figure] [get_full_name $start] [get_full_name $finish] \
    [expr {$launch eq "" ? "port" : [get_full_name $launch]}] [arrival $launch $launch_edge] \
    [get_full_name $capture] [arrival $capture $capture_edge] $role
  set report [expr {$side eq "max" ? "crossing_setup.rpt" : "crossing_hold.rpt"}]
  set channel [open $report a]
  puts $channel "$direction, common path pessimism removed"
  close $channel
  report_checks -from $from -to $finish -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 3 >> $report
}

# Measure the clock arrival at every flop and SRAM clock pin, midway between early and late
step "measuring the clock tree"
set clock_file [open clock_pins.tsv w]
set unclocked 0
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [get_full_name $pin]
  puts $clock_file [format "%s\t%s\t%s\t%.4f\t%.4f" flop [level $name] $name $early $late]
  incr flops
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] {
  foreach pin [get_pins -of_objects $sram -filter "name =~ *CLK"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set name [get_full_name $pin]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      incr unclocked
      continue
    }
    puts $clock_file [format "%s\t%s\t%s\t%.4f\t%.4f" sram [level $name] $name $early $late]
  }
}
close $clock_file
emit clock_pins $flops $unclocked

# Report the worst paths from the ports that the top's limits count from the clk pin
foreach pattern $env(FLAT_PIN_PORTS) {
  set ports [get_ports -quiet $pattern]
  if {$ports eq ""} { error "no port matches $pattern" }
  foreach side {max min} {
    set found [lindex [find_timing_paths -from $ports -path_delay $side] 0]
    if {$found eq ""} {
      emit pin_port_none $pattern $side
      continue
    }
    emit pin_port $pattern $side [format %.4f [get_property $found slack]] [get_full_name [get_property $found startpoint]] \
      [get_full_name [get_property $found endpoint]]
  }
}

emit done
step "done"
