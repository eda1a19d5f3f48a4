# Placement
set checkpoint 6_scan.odb
source [file dirname [info script]]/open.tcl
read_constraints [file dirname [info script]]/../constraints/$level.func.sdc
source $platform/setRC.tcl

# Every endpoint constrained
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -line {^.*unconstrained endpoints.*$} $setup_log found]} {
  error "$level: $found"
}

# SLVT is kept for timing repair alone, to hold it under a quarter of the cells.
set_dont_use $placement_dont_use
set_dont_use $slvt_cells

# Tie cells
# Synthesis gives each level one tie cell of each kind, and a tie's drive does not grow with its
# threshold voltage. One tie beside each load keeps its pin within the slew limit (run 6's top
# had one TIEHI on six pins of its port reset synchronizers, at 0.699 ns against 0.32).
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Unit fences of the top
# Each unit of the top is fenced into its own part of the channels, so that only the buses
# that must cross under the batch former do so. Synthesis keeps the unit's name on flops only.
# A gate joins the fence of the flops that it feeds, or, when it feeds only partitions and
# ports, of the flops that feed it. A gate that serves two fences stays free.
if {$level eq "snipefish"} {
  set fence_prefixes {
    send {u_intake.enq_}
    intake {u_intake.}
    register {u_register_port. u_register_file. u_port_reset_sync. u_port_core_reset_sync.}
    echo {u_echo_fanout. u_core_reset_sync.}
    grant {u_grant_port.}
  }
  # A gate that feeds the send registers and other intake flops stays in the intake.
  set fence_parents {send intake}
  set fence_utilization 0.5
  # Repair and clock buffers join no group, so each long fence is cut every 21.6 um by a free
  # strip of 2.16 um, where they are legalized next to their loads. The strip takes the widest
  # buffer that repair uses (BUFx16f, 1.188 um).
  set fence_gap 2.16
  set fence_pitch 21.6

  # Named cells
  set members {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set found {}
    dict for {fence prefixes} $fence_prefixes {
      foreach prefix $prefixes {
        if {$found eq {} && [string match $prefix* $name]} {
          set found $fence
        }
      }
    }
    if {$found ne {}} {
      dict set members $inst $found
    } else {
      lappend gates $inst
    }
  }

  # Gates
  proc fences_reached {inst direction} {
    global members reached
    if {[dict exists $members $inst]} {
      return [list [dict get $members $inst]]
    }
    if {[info exists reached($direction,$inst)]} {
      return $reached($direction,$inst)
    }
    set reached($direction,$inst) {}
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
          || ($direction eq "down" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {$next eq $inst || [[$next getMaster] isBlock]
            || ($direction eq "down" ? ![$other isInputSignal] : ![$other isOutputSignal])} {
          continue
        }
        foreach fence [fences_reached $next $direction] {
          if {$fence ni $found} {
            lappend found $fence
          }
        }
      }
    }
    set reached($direction,$inst) $found
    return $found
  }
  set free_gates 0
  foreach inst $gates {
    set found [fences_reached $inst down]
    if {![llength $found]} {
      set found [fences_reached $inst up]
    }
    if {[llength $found] > 1} {
      set found [lsort -unique [lmap fence $found {expr {[dict exists $fence_parents $fence] ? [dict get $fence_parents $fence] : $fence}}]]
    }
    if {[llength $found] == 1} {
      dict set members $inst [lindex $found 0]
    } else {
      incr free_gates
    }
  }
  array unset reached

  # Cell area of each fence
  set cell_area {}
  foreach fence [dict keys $fence_prefixes] {
    dict set cell_area $fence 0.0
  }
  dict for {inst fence} $members {
    set master [$inst getMaster]
    dict set cell_area $fence [expr {[dict get $cell_area $fence] + [$master getWidth] * double([$master getHeight])}]
  }

  # Channels
  set halo [expr {round($core_margin * $dbu)}]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set core [$block getCoreArea]
  set slice_boxes {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      batch_former {
        set former [$inst getBBox]
      }
      queue_slice {
        lappend slice_boxes [$inst getBBox]
      }
    }
  }
  set west_slice [lindex $slice_boxes 0]
  foreach box $slice_boxes {
    if {[$box xMin] + [$box yMin] < [$west_slice xMin] + [$west_slice yMin]} {
      set west_slice $box
    }
  }
  set bottom [$core yMin]
  set channel_top [expr {$bottom + ([$former yMin] - $halo - $bottom) / $row_height * $row_height}]
  set west_channel_east [expr {[$west_slice xMin] - $halo}]
  set vertical_west [expr {[$west_slice xMax] + $halo}]
  set vertical_east [expr {[$former xMin] - $halo}]
  set usable [expr {double($fence_pitch - $fence_gap) / $fence_pitch}]

  # Fence boxes between free strips
  proc strips {x0 y0 x1 y1} {
    global fence_gap fence_pitch dbu
    set gap [expr {round($fence_gap * $dbu)}]
    set pitch [expr {round($fence_pitch * $dbu)}]
    set boxes {}
    if {$x1 - $x0 >= $y1 - $y0} {
      for {set x $x0} {$x < $x1} {incr x $pitch} {
        lappend boxes [list $x $y0 [expr {min($x + $pitch - $gap, $x1)}] $y1]
      }
    } else {
      for {set y $y0} {$y < $y1} {incr y $pitch} {
        lappend boxes [list $x0 $y $x1 [expr {min($y + $pitch - $gap, $y1)}]]
      }
    }
    return $boxes
  }

  # Register port and file
  set width [expr {$west_channel_east - [$core xMin]}]
  set height [expr {int(ceil([dict get $cell_area register] / $fence_utilization / $usable / $width / $row_height)) * $row_height}]
  dict set fences register [strips [$core xMin] $bottom $west_channel_east [expr {$bottom + $height}]]

  # Intake
  # The largest unit takes the whole south channel west of the batch former, however full that
  # leaves it, because the placer reads a fence as its bounding box and so cannot take it round
  # the south-west slice.
  dict set fences intake [strips $west_channel_east $bottom $vertical_east $channel_top]

  # Send registers
  # They drive all four slices, so they stand at the foot of the vertical channel, beside the
  # west slices' enqueue pins. The shared bus crosses once, to the east slices.
  set width [expr {$vertical_east - $vertical_west}]
  set height [expr {int(ceil([dict get $cell_area send] / $fence_utilization / $width / $row_height)) * $row_height}]
  dict set fences send [list [list $vertical_west $channel_top $vertical_east [expr {$channel_top + $height}]]]

  # Echo fan-out
  # It sits at the foot of the south channel under the batch former, next to the echo pins. The
  # rows above it stay free for the clock entry.
  set width [$former getDX]
  set height [expr {int(ceil([dict get $cell_area echo] / $fence_utilization / $width / $row_height)) * $row_height}]
  dict set fences echo [list [list [$former xMin] $bottom [$former xMax] [expr {$bottom + $height}]]]

  # Grant port
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match grant_* [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set width [expr {int(ceil([dict get $cell_area grant] / $fence_utilization / ($channel_top - $bottom) / $site_width)) * $site_width}]
  set west [expr {[$core xMin] + ($middle - $width / 2 - [$core xMin]) / $site_width * $site_width}]
  dict set fences grant [list [list $west $bottom [expr {$west + $width}] $channel_top]]

  # Regions and groups
  dict for {fence boxes} $fences {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $fence
  }
  set fence_cells {}
  dict for {inst fence} $members {
    [$block findGroup $fence] addInst $inst
    dict incr fence_cells $fence
  }

  # Fence table for the report
  set fence_table [format "%-9s %6s %9s %6s %6s" fence cells area_um2 boxes filled]
  dict for {fence boxes} $fences {
    set area 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * double($y1 - $y0)}]
    }
    append fence_table [format "\n%-9s %6d %9.1f %6d %6.2f" $fence [dict get $fence_cells $fence] \
      [expr {$area / ($dbu * $dbu)}] [llength $boxes] [expr {[dict get $cell_area $fence] / $area}]]
  }
  append fence_table [format "\n%-9s %6d" free $free_gates]
  puts $fence_table
}

# Sides of the batch former
# The batch former is 20.7 um wide and full height, so the west and east slices' pins stand
# closer to each other than to the slice above, and the placer's repair clusters them across it.
# In run 8's first placements that gave two nets across the south channel for each bit of the
# configuration, echo and enqueue buses (262 crossings, 172 before repair). Each net with loads on
# both sides gets a buffer for the loads away from its driver, or one for each side where the
# driver stands under the batch former, held beside the batch former's edge on that side during
# global placement. Each net then crosses once, and the placer's repair buffers each side alone.
# Only partition pins and fenced cells count, because free cells have no place yet.
if {$level eq "snipefish"} {
  set former [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "batch_former" ? $inst : [continue]}
  }] 0]
  set west_edge [[$former getBBox] xMin]
  set east_edge [[$former getBBox] xMax]
  set side_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set side_offset [expr {2 * $dbu}]
  proc side_of {x} {
    upvar #0 west_edge west_edge east_edge east_edge
    expr {$x < $west_edge ? -1 : ($x > $east_edge ? 1 : 0)}
  }
  # The side of a pin on a partition or a fenced cell, or "" for a free cell, whose place is not
  # known before global placement.
  proc pin_side {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x
      return [side_of $x]
    }
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      return ""
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    return [side_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set held {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set side [pin_side $driver]
    if {$side eq ""} {
      continue
    }
    set loads {-1 {} 0 {} 1 {}}
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
        set clock 1
      }
      set load_side [pin_side $iterm]
      if {$load_side ne ""} {
        dict lappend loads $load_side $iterm
      }
    }
    if {$clock || ![llength [dict get $loads -1]] || ![llength [dict get $loads 1]]} {
      continue
    }
    foreach far [expr {$side == 0 ? {-1 1} : [list [expr {-$side}]]}] {
      set iterms [dict get $loads $far]
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_y $y
      }
      set index [llength $held]
      set buffer [odb::dbInst_create $block $side_buffer side_buffer_$index]
      set output [odb::dbNet_create $block side_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      set x [expr {$far < 0 ? $west_edge - $side_offset - [$side_buffer getWidth] : $east_edge + $side_offset}]
      $buffer setLocation $x [expr {$sum_y / [llength $iterms]}]
      $buffer setPlacementStatus FIRM
      lappend held $buffer
    }
  }
  puts "sides of the batch former: [llength $held] buffers"
}

# Global placement
# The congestion estimate uses the level's own signal layers.
set_routing_layers -signal M2-[expr {$level in $partitions ? $partition_top_layer : $top_layer}]
# Timing-driven placement keeps the buffers of its own electrical repair, so scan_en is held
# at 0 here too, and its tree is left to the repair below.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density [dict get $place_density $level]
if {$level eq "snipefish"} {
  foreach buffer $held {
    $buffer setPlacementStatus PLACED
  }
}

# Electrical repair
# Repair leaves a net that case analysis holds alone, so the other nets are repaired first with
# scan_en held at 0, and scan_en, which reaches every scan flop and clock gate, is then set free to
# get its buffer tree and held again before timing. scan_en switches only under the 10 ns shift
# clock, so its tree is built from buffers no stronger than BUFx4f: with every buffer allowed,
# repair gave the batch former's tree 78 BUFx16f and 5 BUFx12f (26.3 um², 0.9 points of its
# utilization) in run 9, for nets of 15 to 30 loads.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
set_case_analysis 0 [get_ports scan_en]
repair_design
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_dont_use $scan_enable_dont_use
repair_design
unset_dont_use $scan_enable_dont_use
set_dont_use $placement_dont_use
set_dont_use $slvt_cells
set_case_analysis 0 [get_ports scan_en]

# Timing repair
source [file dirname [info script]]/repair.tcl
estimate_parasitics -placement
record_repair before
repair_setup rvt_lvt

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
tee -file $build/7_place.timing {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $build/7_place.timing -append {report_checks -path_delay min -group_path_count 3 -digits 1}

write_db $build/7_place.odb

# Report
read_modules $build/1_synth.modules
set report [open $build/7_place.report w]
worst_paths $report max slow 20
size_report $report
puts $report [format "wns_ps %.1f\ntns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "\n[repair_table]"
if {$level eq "snipefish"} {
  puts $report "\n$fence_table"
}
close $report
puts [exec cat $build/7_place.report]
picture $build/7_place.png
