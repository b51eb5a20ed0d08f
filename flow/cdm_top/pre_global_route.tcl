# Antenna diodes at the partitions' edges

# The partition's abstract has no antenna values, so the router sees neither
# the gates behind a partition input nor the driver behind an output. Put a
# diode beside each partition input pin and beside each gate that a
# partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "cdm_demod"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    # Find the places: the partition's own input pin, or each load of its output
    set places {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $partition || ![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        lappend places [list [$box xMin] [$box yMin]]
      }
    }

    # Add a diode on the net at each place; detailed placement legalizes them
    foreach place $places {
      set cell [odb::dbInst_create $block $diode "partition_diode_$count"]
      [$cell findITerm A] connect $net
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      incr count
    }
  }
}
puts "Antenna: $count diodes at the partitions' pins and loads"
global_connect
detailed_placement
check_placement -verbose

# Give global routing all of Metal4 and Metal5. The partitions and the SRAMs
# leave the top only its columns and channels, and with 0.15 held back on
# both layers eight gcells beside the output-buffer SRAMs overflowed.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
# Hold back 0.55 of Metal2, not 0.65: the channel west of the output
# buffer's SRAMs runs short of vertical tracks.
set_global_routing_layer_adjustment Metal2 0.55
