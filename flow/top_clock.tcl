# Partition clock pins on leaves of their own (the top's tree stage)
# Global routing gives the clock layer range (M4 and up) only to clock nets that drive no sink,
# and routes those first; a leaf net, which drives sinks, is routed as a signal on M2 and up. In
# run 12 the tree builder put u_slice2/clk and u_slice3/clk on one BUFx8 leaf at (88.8, 84.6) um,
# west of the batch former. The wire to u_slice3/clk ran 218 um round through the south channel,
# 217 um of it on M2 and M3, and the pin read 0.336 ns of slew at SS against the 0.32 ns limit.
# A partition clock pin farther than $clock_leaf_reach from its leaf driver now gets a copy of
# that driver beside the pin, on the parent net of the driver, and the pin alone on its output.
# The long wire is then on the parent net, which drives only buffers: it is routed first and on
# M4 and up, and its driver is the larger tree buffer. The pin keeps the number of buffers
# between it and the root, so its insertion delay changes only by the wire.
proc partition_clock_leaves {} {
  global clock_leaf_reach dbu
  set block [ord::get_db_block]
  set reach [expr {$clock_leaf_reach * $dbu}]
  set copies 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "partition clock leaves: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
      }
      set leaf [$driver getInst]
      if {![string match BUF* [[$leaf getMaster] getName]]} {
        error "partition clock leaves: [$inst getName]/[[$iterm getMTerm] getName] is driven by\
          [[$leaf getMaster] getName], not a tree buffer"
      }
      lassign [$driver getAvgXY] found dx dy
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $reach} {
        puts [format "partition clock leaves: %s/%s %.1f um from %s, kept" [$inst getName] \
          [[$iterm getMTerm] getName] [expr {double($distance) / $dbu}] [$leaf getName]]
        continue
      }
      set parent [[$leaf findITerm A] getNet]
      if {$parent eq "NULL"} {
        error "partition clock leaves: [$leaf getName] has no input net"
      }
      # Beside the pin, outside the partition, on the side of the edge that the pin lies on.
      set master [$leaf getMaster]
      set box [$inst getBBox]
      set gap [expr {round(1.0 * $dbu)}]
      set edges [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
      set nearest ""
      foreach {offset location} $edges {
        if {$nearest eq "" || $offset < $nearest} {
          set nearest $offset
          set place $location
        }
      }
      set name clkbuf_partition_$copies
      set copy [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block clknet_partition_$copies]
      $output setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $output
      $iterm disconnect
      $iterm connect $output
      $copy setLocation {*}$place
      $copy setPlacementStatus PLACED
      puts [format "partition clock leaves: %s/%s %.1f um from %s, now on %s (%s) beside it at (%.1f, %.1f), fed from %s" \
        [$inst getName] [[$iterm getMTerm] getName] [expr {double($distance) / $dbu}] [$leaf getName] \
        $name [$master getName] [expr {double([lindex $place 0]) / $dbu}] \
        [expr {double([lindex $place 1]) / $dbu}] [$parent getName]]
      incr copies
      # A leaf driver left without loads goes.
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {!$loads && ![llength [$net getBTerms]]} {
        puts "partition clock leaves: [$leaf getName] drives nothing now and is removed"
        [$leaf findITerm A] disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
      }
    }
  }
  puts "partition clock leaves: $copies leaf buffers copied"
}
