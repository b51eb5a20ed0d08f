# Scan chain stitching by placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# Order them in a snake over columns 30 um wide, west to east
set column_width [expr {30 * $dbu}]
set keyed {}
foreach flop $flops {
  lassign $flop x y inst
  set column [expr {($x - [$core xMin]) / $column_width}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $along $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}

# Return the net on an instance pin, creating one where the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Cut the ordered flops into chains of equal length and wire each one
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $ordered $first $last]

  # Feed the first flop from its scan_in pin
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$input getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
  }

  # Drive scan_out from the last flop through a buffer, in place of the RTL's tie
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $output connect $out_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $out_net
  set box [[lindex $members end] getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  puts "Scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
