# Middle (DBU) of the channel between the two partitions named in
# CLOCK_EAST_CHANNEL, lower one first, from their placed outlines
proc ::east_channel_middle {block} {
  lassign $::env(CLOCK_EAST_CHANNEL) lower upper
  set bottom [[[$block findInst $lower] getBBox] yMax]
  set top [[[$block findInst $upper] getBBox] yMin]
  if {$top <= $bottom} {
    error "CLOCK_EAST_CHANNEL: $upper does not lie above $lower"
  }
  return [expr {($bottom + $top) / 2}]
}
