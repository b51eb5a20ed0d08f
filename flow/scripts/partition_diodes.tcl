# Antenna diodes beside the top's gates on partition outputs

# The partition's abstract gives its pins no antenna figures, so the flow's
# antenna check and repair at the top do not see the partition's wire behind
# a pin, which can be hundreds of microns of Metal3. Every gate that a
# partition output drives gets a sg13g2_antennanp beside it, unless one on
# the same net stands within REACH um already. This covers the delay cells
# and buffers that repair puts on such nets after the global-route hook has
# placed its diodes by the loads. New diodes are named PREFIX_N and placed
# at their gate, for detailed placement to legalise.
# Returns the number added.
proc ::partition_load_diodes {prefix reach} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set count 0
  while {[$block findInst "${prefix}_$count"] ne "NULL"} {
    incr count
  }
  set first $count
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "cdm_demod"} continue
    foreach pin [$partition getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set diodes {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq [$diode getName]} {
          lappend diodes [$iterm getInst]
        }
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || [$master getName] eq [$diode getName] || [$master isBlock]} continue
        lassign [$inst getLocation] x y
        set near 0
        foreach other $diodes {
          lassign [$other getLocation] ox oy
          if {abs($ox - $x) + abs($oy - $y) <= $limit} {
            set near 1
            break
          }
        }
        if {$near} continue
        set cell [odb::dbInst_create $block $diode "${prefix}_$count"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend diodes $cell
        puts "Antenna: [$cell getName] beside [$inst getName]/[[$load getMTerm] getName] on [$net getName]"
        incr count
      }
    }
  }
  return [expr {$count - $first}]
}
