# Scan flop replacement

# Swap every flop for its scan twin before the power grid exists, because
# the tool's own scan_replace crashes on IHP once the grid is built. The
# first stage of the reset synchroniser stays a plain flop.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the synchroniser's first stage: a flop of the synchroniser whose D is tied high
set keep {}
if {[info exists ::env(SCAN_SYNC_PATTERN)] && $::env(SCAN_SYNC_PATTERN) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_SYNC_PATTERN) [$inst getName]]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    foreach driver [[$d getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *tiehi* [[[$driver getInst] getMaster] getName]]} {
        lappend keep [$inst getName]
      }
    }
  }
  if {[llength $keep] != 1} {
    error "expected one synchroniser first stage matching $::env(SCAN_SYNC_PATTERN), found [llength $keep]"
  }
  puts "Scan: [lindex $keep 0] stays a plain flop"
}

# Replace each plain flop, keeping its name, place and connections
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master] && [$inst getName] ni $keep} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "Scan: [llength $flops] flops replaced by $::env(SCAN_FLOP)"
