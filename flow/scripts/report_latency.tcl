# Register clock latency by corner

# Load the placed design with the tree built
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
foreach part $::env(CHECK_SDC) { source $part }
estimate_parasitics -placement

# Report the spread of the registers' clock arrivals, macros aside
set lat [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $lat {
  set per {}
  dict for {pin corners} $pins { dict for {corner t} $corners { dict lappend per $corner $t } }
  dict for {corner values} $per {
    set s [lsort -real $values]
    set n [llength $s]
    set mean [expr {[tcl::mathop::+ {*}$s] / $n}]
    puts [format "%s %s: %d registers, latency min %.3f mean %.3f max %.3f ns, spread %.3f ns" $clock $corner $n [expr {[lindex $s 0]*1e9}] [expr {$mean*1e9}] [expr {[lindex $s end]*1e9}] [expr {([lindex $s end]-[lindex $s 0])*1e9}]]
  }
}
