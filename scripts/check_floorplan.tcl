# Floorplan and scan targets, held against the flow settings and the placed DATABASE of LEVEL
source [file dirname [info script]]/../flow/settings.tcl
set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  upvar #0 misses misses
  incr misses
  puts "MISS $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flow settings against the targets
set targets {queue_slice 0.54 batch_former 0.50}
dict for {name value} $targets {
  if {[dict get $utilization $name] != $value} {
    miss "settings: utilization of $name is [dict get $utilization $name], the target is $value"
  }
}
if {$partition_top_layer ne "M6" || $top_layer ne "M7"} {
  miss "settings: signal layers end at $partition_top_layer and $top_layer, the targets are M6 and M7"
}
if {$scan_chains ne {queue_slice 2 batch_former 2 snipefish 11}} {
  miss "settings: scan chains $scan_chains"
}

# Utilization
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set placed [expr {$area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]
# The outline is sized at the target, and placement repair may add up to 8 points of buffers.
if {[dict exists $targets $level]} {
  set target [dict get $targets $level]
  if {$placed < $target - 0.02 || $placed > $target + 0.08} {
    miss [format "utilization %.3f, the target is %.2f (-0.02 +0.08 after repair)" $placed $target]
  }
}
puts [format "utilization %.3f" $placed]

# Macros: orientation and keep-outs
# Slice SRAMs are mirrored with pins to the east and a soft blockage in front of each column.
# At the top, the east slices are mirrored and no standard cell lies on a partition.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set orientation [$inst getOrient]
  switch $master {
    fakeregfile_32x46 {
      set expected MY
      set box [$inst getBBox]
      set front 0
      foreach blockage $blockages {
        if {[$blockage xMin] == [$box xMax] && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
          set front 1
        }
      }
      if {!$front} {
        miss "[$inst getName] has no hold-buffer keep-out in front of its pins"
      }
    }
    queue_slice {
      regexp {(\d+)\D*$} [$inst getName] -> index
      set expected [expr {$index % 2 ? "MY" : "R0"}]
    }
    default {
      set expected R0
    }
  }
  if {$orientation ne $expected} {
    miss "[$inst getName] is $orientation, the plan has $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
set halo [expr {int(($level eq "snipefish" ? $core_margin : $sram_halo) * $dbu) - 1}]
foreach macro $macros {
  set keep [$macro getBBox]
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] &&
        [$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "$intruders cells lie in the keep-out of [$macro getName]"
  }
}
puts "macros [llength $macros]"

# Pin sides
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc planned_edge {name} {
  upvar #0 level level
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
  switch $level {
    queue_slice {
      return east
    }
    batch_former {
      # Bit k of a slice bus belongs to slice k / (bus width / 4).
      if {$base ni {cand bank_aged head_changed read_count write_count read_eligible write_eligible
                    pop_valid pop_bank pop_dir force_valid force_group force_bank}} {
        return south
      }
      set width 0
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$base\\\[" [$bterm getName]]} {
          incr width
        }
      }
      set slice [expr {$index / ($width / 4)}]
      return [expr {$slice % 2 ? "east" : "west"}]
    }
    snipefish {
      if {$base in {desc_valid desc_data credit_return clk rst_n echo_data grant_valid grant_data}} {
        return south
      }
      return west
    }
  }
}

set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [edge_of $bterm]
  if {$edge ne [planned_edge $name]} {
    miss "pin $name is on the $edge edge, the plan has [planned_edge $name]"
  }
  if {$level eq "snipefish" && $edge eq "south"} {
    lappend order [list [[lindex [$bterm getBPins] 0] getBBox] $name]
  }
}
if {$level eq "snipefish"} {
  set groups {}
  foreach item [lsort -integer -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $order] {
    set group [string map {desc_valid desc desc_data desc credit_return credit clk clock rst_n clock
                           echo_data echo grant_valid grant grant_data grant} [regsub {\[\d+\]$} [lindex $item 1] {}]]
    if {[lindex $groups end] ne $group} {
      lappend groups $group
    }
  }
  if {$groups ne {desc credit clock echo grant}} {
    miss "south edge runs $groups from west to east"
  }
}

# Layers
# Signal pins stay on the level's routing layers and supply pins on its grid's top layer.
set signal_top [expr {$level eq "snipefish" ? $top_layer : $partition_top_layer}]
set supply_layers [expr {$level eq "snipefish" ? {M8 M9} : {M6}}]
set supply_layer [lindex $supply_layers end]
set tech [[ord::get_db] getTech]
set top_level [$tech findLayer $signal_top]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni $supply_layers} {
          miss "supply pin [$bterm getName] on [$layer getName], the plan has $supply_layers"
        }
      } elseif {[$layer getRoutingLevel] > [$top_level getRoutingLevel] || [$layer getRoutingLevel] < 1} {
        miss "pin [$bterm getName] on [$layer getName], above $signal_top"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        miss "[$net getName] has grid on [$layer getName], above $supply_layer"
        break
      }
    }
  }
}

# Scan chains
# Each chain is followed from its scan_in port through buffers and each flop's SI and QN. A
# partition chain ends on its scan_out port; at the top, chains 0 to 9 enter a partition's
# scan_in pin and leave by the matching scan_out pin, and chain 10 ends on its port.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

proc scan_out_of {net} {
  foreach sink [sinks $net] {
    lassign $sink kind object
    if {$kind eq "bterm" && [string match "scan_out*" [$object getName]]} {
      return [$object getName]
    }
  }
  return ""
}

set on_chain 0
set chains 0
for {set chain 0} {$chain < [dict get $scan_chains $level]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    miss "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set next ""
    foreach item [sinks $net] {
      lassign $item kind sink
      if {$kind ne "iterm"} {
        continue
      }
      set pin [[$sink getMTerm] getName]
      set master [[$sink getInst] getMaster]
      if {$pin eq "SI" && [string match SDF* [$master getName]]} {
        set next [$sink getInst]
      } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
        set end [[$sink getInst] getName]/$pin
        set index [regsub {^scan_in} $pin {}]
        set net [[[$sink getInst] findITerm "scan_out$index"] getNet]
        set next partition
      }
    }
    if {$next eq "partition"} {
      break
    }
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set out [scan_out_of $net]
  if {$out ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at '$out' after $length flops, not at scan_out\[$chain\]"
  } else {
    incr chains
  }
  if {$level eq "snipefish" && $chain < 10 && $end eq ""} {
    miss "chain $chain passes no partition"
  }
  incr on_chain $length
  puts "chain $chain: $length flops[expr {$end ne "" ? " then $end" : ""}]"
}
set scan_flops 0
set other_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr other_flops
  }
}
if {$on_chain != $scan_flops} {
  miss "$on_chain flops on chains, $scan_flops scan flops in the design"
}
puts "chains $chains, scan flops $scan_flops, flops off the chains $other_flops"

if {$misses} {
  puts "FLOORPLAN CHECK: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK: pass"
