# SRAM clock pins off the tree

# Take the SRAMs' clock pins off their clock net, so that the tree builder
# balances the registers and clock gates alone. The post-tree hook hangs
# each SRAM on an earlier tap of the tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^[AB]_(BIST_)?CLK$} $pin] && [$iterm getNet] ne "NULL"} {
      dict lappend ::sram_clock_pins [$inst getName] $pin
      $iterm disconnect
    }
  }
}
puts "SRAM clock: [dict size $::sram_clock_pins] SRAMs taken off the tree"

# Clock wire estimates from the level's chosen layer, for the tree builder,
# the post-tree hook and the repairs after it
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  puts "Clock wires estimated on $::env(CLOCK_WIRE_LAYER)"
}

# Gather the sinks into tap groups where the level has a placed trunk
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source [file join [file dirname [info script]] clock_taps.tcl]
}
