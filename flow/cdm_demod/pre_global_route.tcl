# Antenna diodes at the partition's ports

# The partition's abstract gives its pins no antenna figures, so at the top
# neither the flow's antenna check nor its repair sees the partition's own
# wire behind a pin, which can be hundreds of microns of Metal3. A top gate
# on an output net then meets that wire with no diffusion where the driver
# inside joins the pin only through a higher layer. Put a diode beside each
# signal port but the clock, at the nearest place in the core, so that every
# net that crosses the partition's edge carries its own protection at the
# pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set width [$diode getWidth]
set height [$diode getHeight]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  set cell [odb::dbInst_create $block $diode "port_diode_$count"]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr count
}
if {$count == 0} {
  error "no port diodes placed"
}
puts "Antenna: $count diodes at the partition's ports"
global_connect
detailed_placement
check_placement -verbose
