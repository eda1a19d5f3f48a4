# Partition clock pins on leaves of their own (the top's tree stage)
# Global routing gives the clock layer range (M4 and up) only to clock nets that drive no sink,
# and routes those first; a leaf net, which drives sinks, is routed as a signal on M2 and up. In
# run 12 the tree builder put u_slice2/clk and u_slice3/clk on one BUFx8 leaf at (88.8, 84.6) um,
# west of the batch former. The wire to u_slice3/clk ran 218 um round through the south channel,
# 217 um of it on M2 and M3, and the pin read 0.336 ns of slew at SS against the 0.32 ns limit.
# A partition clock pin farther than $clock_leaf_reach from its leaf driver now gets a copy of
# that driver beside the pin, on the parent net of the driver, and the pin alone on its output.
# The long wire is then on the parent net, which drives only buffers: it is routed first and on
# M4 and up, and its driver is the larger tree buffer.
# The tree builder balanced each pin's arrival, with the partition's own latency from its view,
# against the top's registers. The copy takes the wire off the weaker leaf and so brings the pin's
# clock earlier: in a trial on run 12's tree, u_slice2/clk and u_slice3/clk by 31 and 34 ps at
# SS on placement parasitics, and the mean clock arrival over every register of the flat design
# at FF moved 23.5 ps earlier than the top's port registers' mean, which left an echo input's hold
# in flat timing at -10.9 ps. Each copied pin therefore gets clock buffers between the copy and
# the pin, one at a time, while one more brings its arrival at the slow corner nearer to its
# arrival before the copy.
proc partition_clock_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
          dict set arrivals [$iterm getName] [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}

proc partition_clock_leaves {} {
  global clock_leaf_reach dbu port_skew_buffer
  set block [ord::get_db_block]
  set reach [expr {$clock_leaf_reach * $dbu}]
  set copies 0
  set_propagated_clock [all_clocks]
  set before [partition_clock_arrivals]
  set copied {}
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
      dict set copied [$iterm getName] [list $iterm $place]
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

  # Arrivals as before the copies
  set after [partition_clock_arrivals]
  set delays 0
  dict for {name entry} $copied {
    lassign $entry iterm place
    set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
    set target [dict get $before $name]
    set arrival [dict get $after $name]
    set added 0
    while {$added < 4} {
      set buffer_name clkbuf_partition_delay_$delays
      insert_buffer -buffer_cell $port_skew_buffer -net [[$iterm getNet] getName] -load_pins $pin \
        -location [list [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]] \
        -buffer_name $buffer_name -net_name clknet_partition_delay_$delays
      incr delays
      estimate_parasitics -placement
      set next [get_property $pin arrival_max_rise]
      if {abs($next - $target) >= abs($arrival - $target)} {
        # The buffer goes again: the pin returns to the net that drives the buffer.
        # insert_buffer may add a number to the names given, so the buffer is found as the pin's driver.
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $iterm disconnect
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $iterm connect $input
        estimate_parasitics -placement
        break
      }
      set arrival $next
      incr added
    }
    puts [format "partition clock leaves: %s at %.1f ps at slow before the copy, %.1f ps after it, %.1f ps with %d clock buffers (%s)" \
      $name $target [dict get $after $name] [get_property $pin arrival_max_rise] $added $port_skew_buffer]
  }
}
