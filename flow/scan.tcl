# Scan flop swap and chain stitching
set checkpoint 5_pdn.odb
source [file dirname [info script]]/open.tcl

set file [open $build/1_synth.synchronizers]
set synchronizers [split [string trim [read $file]] "\n"]
close $file
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flops
# Every flop but the synchronizers' becomes its SDFH twin under the same name. SDFH has pins
# that DFFHQN lacks, so the flop is rebuilt rather than swapped. It has only QN, so chains invert.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match DFF* $master] || [string map {\\ {}} $name] in $synchronizers} {
    continue
  }
  set twin [string map $scan_flop_map $master]
  if {$twin eq $master} {
    error "$name ($master) has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  lappend scan_flops $flop
}

# Clock gate test enables
# Synthesis tied SE low on the gates it inferred. Its tie cells go once they drive nothing.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne $scan_enable} {
    $test disconnect
    $test connect $scan_enable
  }
}

# Rough placement
# Chains are ordered by location, so the cells get a first wirelength-driven placement here.
global_placement -density [dict get $place_density $level]

# Chain order
# Flops are cut into equal bands from south to north, one a chain, and each band is walked
# in strips of 5.4 um that alternate direction.
proc snake {insts} {
  set strip [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc bands {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set found {}
  for {set index 0} {$index < $count} {incr index} {
    lappend found [snake [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
  }
  return $found
}

# Stitching
# A chain runs from a scan_in net through each flop's SI, QN to the next SI, and ends on the
# net of the last QN, which the chain's scan_out port or partition pin then joins.
proc stitch {head flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $head
    set head [[$inst findITerm QN] getNet]
  }
  return $head
}

# Flops on a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
    }
  }
  return $found
}

proc head {bterm} {
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
  }
  return [$bterm getNet]
}

set chains {}
if {$level in $partitions} {
  set chain 0
  foreach flops [bands $scan_flops [dict get $scan_chains $level]] {
    set out [$block findBTerm "scan_out\[$chain\]"]
    $out disconnect
    $out connect [stitch [head [$block findBTerm "scan_in\[$chain\]"]] $flops]
    lappend chains [list $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
} else {
  # The top's own clk flops head chains 0 to 9, ahead of the partition chain that each feeds:
  # chain 2k+c is slice k's chain c, chains 8 and 9 the batch former's. Chain 10 holds the
  # reg_clk flops alone.
  set register_flops [clock_sinks [[$block findBTerm reg_clk] getNet]]
  set core_flops {}
  foreach inst $scan_flops {
    if {$inst ni $register_flops} {
      lappend core_flops $inst
    }
  }

  set partition_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      regexp {(\d+)\D*$} [$inst getName] -> slice
      foreach c {0 1} {
        set chain [expr {$master eq "queue_slice" ? 2 * $slice + $c : 8 + $c}]
        dict set partition_pins $chain [$inst findITerm "scan_in\[$c\]"]
      }
    }
  }

  set chain 0
  foreach flops [bands $core_flops 10] {
    set pin [dict get $partition_pins $chain]
    set in [$pin getNet]
    $pin disconnect
    $pin connect [stitch $in $flops]
    lappend chains [list $chain [llength $flops] [[lindex $flops 0] getName] [[$pin getInst] getName]]
    incr chain
  }

  set register_scan_flops {}
  foreach inst $scan_flops {
    if {$inst in $register_flops} {
      lappend register_scan_flops $inst
    }
  }
  set flops [snake $register_scan_flops]
  set out [$block findBTerm "scan_out\[10\]"]
  $out disconnect
  $out connect [stitch [head [$block findBTerm "scan_in\[10\]"]] $flops]
  lappend chains [list 10 [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Unloaded ties
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1)} {
      odb::dbInst_destroy $inst
    }
  }
}

# Report
set report [open $build/6_scan.chains w]
foreach chain $chains {
  puts $report $chain
}
close $report
puts [exec cat $build/6_scan.chains]
write_db $build/6_scan.odb
