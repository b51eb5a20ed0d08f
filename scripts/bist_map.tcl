# SRAM and BIST engine placement of one level

read_db $env(MAP_ODB)
set block [ord::get_db_block]
proc emit {args} { puts "MAP\t[join $args \t]" }

# Die and units
set die [$block getDieArea]
emit dbu [$block getDbUnitsPerMicron]
emit die [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# Placed SRAMs and partitions, with the centre of their signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set sum_x 0
  set sum_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  if {$pins == 0} { error "[$inst getName] has no signal pins" }
  lassign [$inst getLocation] x y
  emit macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] $x $y \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [format %.1f [expr {$sum_x / $pins}]] [format %.1f [expr {$sum_y / $pins}]]
}

# Cells under each BIST engine's name
set prefixes $env(MAP_ENGINES)
foreach prefix $prefixes {
  set count($prefix) 0
  set centres($prefix) {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] != 0} continue
    set cell [$inst getBBox]
    set centre_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set centre_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    incr count($prefix)
    lappend centres($prefix) [list $centre_x $centre_y]
  }
}
foreach prefix $prefixes {
  if {$count($prefix) == 0} {
    emit engine $prefix 0 0 0 0 0 0 0
    continue
  }
  set xs [lsort -integer [lmap point $centres($prefix) {lindex $point 0}]]
  set ys [lsort -integer [lmap point $centres($prefix) {lindex $point 1}]]
  set middle [expr {$count($prefix) / 2}]
  emit engine $prefix $count($prefix) [lindex $xs $middle] [lindex $ys $middle] \
    [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]
}
emit done
