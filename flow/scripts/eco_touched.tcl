# Timing of a functional ECO's touched logic

# Report the setup and hold of the patched registers' data pins and of the
# paths through the patched nets
proc ::report_touched {stage} {
  set setup {}
  set hold {}
  foreach check $::touched_checks {
    lassign $check kind name
    set where [expr {$kind eq "pin" ? [list -to [get_pins $name]] : [list -through [get_nets $name]]}]
    lappend setup [get_property [lindex [find_timing_paths -path_delay max -corner slow {*}$where] 0] slack]
    lappend hold [get_property [lindex [find_timing_paths -path_delay min -corner fast {*}$where] 0] slack]
    puts [format "Functional ECO %s: %s %s setup %.3f ns at slow, hold %.3f ns at fast" $stage $kind $name [lindex $setup end] [lindex $hold end]]
    report_checks -path_delay max -corner slow {*}$where -format full_clock_expanded
    report_checks -path_delay min -corner fast {*}$where -format full_clock_expanded
  }
  puts [format "Functional ECO %s: worst touched setup %.3f ns, hold %.3f ns" $stage [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
