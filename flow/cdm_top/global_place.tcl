# Top after global placement

# Drop the column regions and close the channels again
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Bring the deskew reader back into the east column. Free in global
# placement, its frame length registers and their compare followed the
# parser's bus into the west column, and the freshness path crossed the die
# twice, 1.3 ns short at placement (top-r7). Moving every cell that the
# regions' vote gave to the east column broke chains of logic whose votes
# alternate, such as the parser's word count into the packetizer (-10.8 ns),
# and so did moving the unnamed logic that the deskew reader's registers
# reach (-6.8 and -5.7 ns). So only the deskew reader's own registers move,
# and then each unnamed cell beside them that lies west of the column and
# has more neighbours in or bound for the column than elsewhere, on nets of
# up to 40 pins, until none is left. At placement the deskew reader then
# missed by 0.26 ns on three endpoints. Each cell goes to the column's west
# edge at its height, spread over 40 um, for detailed placement to legalize.
if {[info exists ::regions_east_edge]} {
  set edge $::regions_east_edge
  set bound {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^\\?u_deskew_reader[.\\]} [$inst getName]] && [lindex [$inst getLocation] 0] < $edge} {
      dict set bound $inst 1
    }
  }
  set seeds [dict size $bound]
  set fresh [dict keys $bound]
  for {set pass 0} {$pass < 50} {incr pass} {
    # The candidates are the neighbours of the cells bound in the last pass
    set candidates {}
    foreach inst $fresh {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] { dict set candidates [$other getInst] 1 }
      }
    }
    set added {}
    foreach inst [dict keys $candidates] {
      if {[dict exists $bound $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      if {[regexp {^\\?u_[a-z_]+[.\\]} [$inst getName]]} continue
      if {[lindex [$inst getLocation] 0] >= $edge} continue
      set east 0
      set west 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          if {[[$cell getMaster] isBlock]} {
            set x [[$other getBBox] xMin]
          } else {
            set x [lindex [$cell getLocation] 0]
          }
          if {$x >= $edge || [dict exists $bound $cell]} { incr east } else { incr west }
        }
      }
      if {$east > $west} { lappend added $inst }
    }
    if {[llength $added] == 0} break
    foreach inst $added { dict set bound $inst 1 }
    set fresh $added
  }
  set moved 0
  dict for {inst flag} $bound {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$edge + ($moved % 8) * 5 * [$block getDbUnitsPerMicron]}] $y
    incr moved
  }
  puts "Regions: $moved cells moved into the east column, $seeds of them the deskew reader's registers"
}
source [file join [file dirname [info script]] channels.tcl]

# Return the scan flops that timing-driven placement upsized, so that the
# stitch below takes every one of them; repair sizes them again later.
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set family [regsub {_[0-9]+$} $::env(SCAN_FLOP) {}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${family}_* $master] && $master ne $::env(SCAN_FLOP)} {
    $inst swapMaster $scan_master
  }
}

# Stitch the scan chains on the final global placement. Placed without its
# pins, the top's logic lands anywhere, and chains stitched on that pull
# registers of the west column across the die to the east column.
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

# Join the new buffers to the supplies
global_connect
