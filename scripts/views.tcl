# Hand-off views from a level's final database

# Settings come from views.py through the environment
set task $env(VIEWS_TASK)
set level $env(VIEWS_LEVEL)
set out $env(VIEWS_OUT)

proc step {text} { puts "views: $text ([clock format [clock seconds] -format %H:%M:%S])" }

# Read the libraries of the one corner first, then the database
if {$task eq "model"} {
  foreach lib $env(VIEWS_LIBS) { read_liberty $lib }
}
step "reading $env(VIEWS_ODB)"
read_db $env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "the database holds [$block getName], not $level" }

if {$task eq "netlists"} {
  # Sort the masters: macros, and cells that only fill, tap, decouple or protect
  set physical {}
  set used {}
  foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
  dict for {master count} $used {
    set type [$master getType]
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {[string match BLOCK* $type]} {
      puts "VIEWS\tmacro\t[$master getName]\t$count\t[ord::dbu_to_microns [$master getWidth]]\t[ord::dbu_to_microns [$master getHeight]]"
    }
    if {!$signals || $type in {CORE_ANTENNACELL CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
      puts "VIEWS\tphysical\t[$master getName]\t$count"
    }
  }

  # Write the logic netlist and the full one with supply pins
  step "writing netlists"
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.full.v
}

if {$task eq "model"} {
  set corner $env(VIEWS_CORNER)

  # Constrain as sign-off did, less the clock port's driving cell, which the
  # timing model would count into every arc while the parent drives the pin
  set source [open $env(VIEWS_SDC)]
  set lines [split [read $source] \n]
  close $source
  set filtered $out/.model_$corner.sdc
  set view [open $filtered w]
  set dropped 0
  foreach line $lines {
    if {[string match "set_driving_cell *" $line] && [string match "*get_ports {clk}*" $line]} {
      incr dropped
      continue
    }
    puts $view $line
  }
  close $view
  if {$dropped != 1} { error "expected one driving cell on clk in $env(VIEWS_SDC), found $dropped" }
  read_sdc $filtered
  file delete $filtered
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Annotate sign-off's parasitics of this corner, after the port loads
  step "reading $env(VIEWS_SPEF)"
  set divider [lindex [exec grep -m1 DIVIDER $env(VIEWS_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $env(VIEWS_SPEF)
  sta::set_path_divider /

  # Write the corner's timing model, and the abstract once
  step "writing the $corner timing model"
  write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  if {[info exists env(VIEWS_LEF)]} {
    step "writing the abstract"
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
}

puts "VIEWS\tdone"
