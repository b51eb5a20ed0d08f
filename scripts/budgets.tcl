# Port budget slack of one level in one mode and corner

# Settings come from budgets.py through the environment
set reports $env(BUDGET_REPORTS)
set mode $env(BUDGET_MODE)
set corner $env(BUDGET_CORNER)

proc emit {args} { puts "BUDGET\t[join $args \t]" }
proc step {text} { puts "budgets: $text ([clock format [clock seconds] -format %H:%M:%S])" }

# Read the libraries that sign-off's session read, and the final netlist
step "reading $corner libraries and the netlist"
foreach lib $env(BUDGET_LIBS) { read_liberty $lib }
read_verilog $env(BUDGET_NETLIST)
link_design -no_black_boxes $env(BUDGET_TOP)

# Read the constraints as sign-off read them, then its parasitics, which
# must come after the port loads
step "reading the $mode constraints and parasitics"
# Sign-off's timer wrote the constraints back with its command units, in
# which capacitance is in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $env(BUDGET_SDC)
set divider [lindex [exec grep -m1 DIVIDER $env(BUDGET_SPEF)] 1]
sta::set_path_divider $divider
read_spef $env(BUDGET_SPEF)
sta::set_path_divider /

# Count drivers without parasitics whose net has loads
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set channel [open $reports/annotation.rpt]
set loaded 0
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} { incr loaded }
}
close $channel
emit unannotated $loaded

# Time as sign-off does: propagated clocks, OCV, asynchronous and gating checks
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Record the register that the port delays count from
foreach pin [split $env(BUDGET_REFERENCES) " "] {
  if {$pin eq ""} continue
  set found [get_pins -quiet $pin]
  if {$found eq ""} { error "reference pin $pin not found" }
  emit reference $pin [format %.4f [get_property $found arrival_max_rise]] [format %.4f [get_property $found arrival_min_rise]]
}

# Find the worst setup and hold path of each group, from or to its ports, or
# through the partition copies' pins at the top
step "timing the port groups"
set groups [open $env(BUDGET_GROUPS)]
foreach line [split [read $groups] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name how kind objects
  set targets [get_$kind $objects]
  foreach {side word} {max setup min hold} {
    # Read the path before the report, since the next search frees it
    set paths [find_timing_paths -$how $targets -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set held 0
    foreach pin [sta::get_port_pins_error pins $targets] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr held }
    }
    if {[llength $paths] == 0} {
      emit slack $name $word none [llength $targets] $held - -
    } else {
      set path [lindex $paths 0]
      emit slack $name $word [format %.4f [get_property $path slack]] [llength $targets] $held \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
    set report [open $reports/$word.rpt a]
    puts $report "Group $name"
    close $report
    report_checks -$how $targets -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 3 >> $reports/$word.rpt
  }
}
close $groups
emit done
