# Port registers' clock offset from the mean arrival, on one level's
# sign-off layout and parasitics at one corner. Settings come from
# port_registers.py through the environment.
foreach lib $env(PORTS_LIBS) { read_liberty $lib }
read_db $env(PORTS_ODB)
set divider [lindex [exec grep -m1 DIVIDER $env(PORTS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $env(PORTS_SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $env(PORTS_SDC)
set_propagated_clock [all_clocks]

# Every register's clock latency, and their mean, as the port budgets take it
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} { error "no register latency for clk" }
set mean [lindex [dict values $means] 0]
set latency {}
dict for {pin corners} $pins {
  dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] [lindex [dict values $corners] 0]
}
puts [format "PORTS\tmean\t%.4f\t%d" [expr {$mean * 1e9}] [dict size $latency]]

# The registers that each port reaches through logic alone: those that
# capture an input, and those that launch an output
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $env(PORTS_SKIP)} continue
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set direction [get_property $port direction]
  set found {}
  if {$direction eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        lappend found [[$iterm getInst] getName]
      }
    }
  } else {
    # Walk back through logic on the database; OpenSTA's get_fanin
    # crashed on this layout
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          lappend found [$inst getName]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  set count 0
  set partitions 0
  foreach inst [lsort -unique $found] {
    set db_inst [[ord::get_db_block] findInst $inst]
    if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} {
      incr partitions
    }
    if {![dict exists $latency $inst]} continue
    puts [format "PORTS\tregister\t%s\t%s\t%s\t%.4f" $port_name $direction $inst [expr {([dict get $latency $inst] - $mean) * 1e9}]]
    incr count
  }
  if {$count == 0} {
    puts "PORTS\tnone\t$port_name\t$direction\t$partitions"
  }
}
# The clock's arrival at each hardened partition's clk pin
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  if {[$inst findITerm clk] eq "NULL"} continue
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin [$inst getName]/clk] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} { error "no clock arrival at [$inst getName]/clk" }
  puts [format "PORTS\tpartition\t%s\t%.4f" [$inst getName] [expr {[lindex [dict values [dict get $times clk]] 0] * 1e9}]]
}
puts "PORTS\tdone"
