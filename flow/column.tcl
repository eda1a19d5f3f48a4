# Channel between the slices of a side
# The fixed die height holds the south channel, the two slices and the channel between them, and
# the core margin above them. When the slices grow, that channel gives up the difference, in steps
# of the outline grid, so that the south channel keeps its width.
proc slice_channel {slice_height} {
  set grid 0.432
  set room [expr {$::die_height - $::core_margin - $::south_channel - 2 * $slice_height}]
  return [expr {min($::channel, floor($room / $grid + 1e-6) * $grid)}]
}
