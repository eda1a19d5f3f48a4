# Timing repair on the routed design, on extracted parasitics
# A rerouting round after the first opens the database that the round before it wrote.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set checkpoint [expr {$eco_round > 1 ? "11_eco.odb" : "10_detail.odb"}]
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/clock_balance.tcl
read_built_constraints
set top_routing_layer [expr {$level in $partitions ? $partition_top_layer : $top_layer}]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# Wires kept aside
# Extraction rewrites every wire of the session in its own order and drops the router's patches
# (21,000 minimum-area patches on M2 to M6 in run 4). Rerouting on those wires found 411,401
# violations in its first iteration, on nets that repair had not touched. Repair, with an
# incremental global routing open, removes the wire of every net on a cell that it touches, even
# for a threshold voltage swap (222 nets for 81 swaps). Each wire is therefore kept as its net's
# global wire across both and put back after.
proc keep_wires {} {
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      [odb::dbWire_create $net 1] append [$net getWire]
    }
  }
}

proc put_back_wires {{rerouted {}}} {
  foreach net [$::block getNets] {
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} {
      continue
    }
    if {![dict exists $rerouted [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      [odb::dbWire_create $net] append $kept
      $net setWireOrdered 0
    }
    odb::dbWire_destroy $kept
  }
}

# Layout of a cell
# The threshold voltage variants of a cell share its layout, so a swap between them leaves the
# cell as it was.
proc layout {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}

# Extracted parasitics, read again at every corner
proc read_extracted_again {} {
  global corners build sdc
  foreach corner $corners {
    read_spef -corner $corner $build/11_eco.spef
  }
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Nets of the router's markers
# A violation that the router leaves at convergence names its nets in 10_detail.drc, or in
# 11_eco.drc after a rerouting round. Their wires are removed and routed again in the next
# rerouting session, with any that repair changes.
proc marker_nets {} {
  global build block eco_round
  set file [open $build/[expr {$eco_round > 1 ? "11_eco.drc" : "10_detail.drc"}]]
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $file]] {
    foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$::level: marker net $name is not in the database"
      }
      if {![$net isSpecial]} {
        dict set names $name $net
      }
    }
  }
  close $file
  return $names
}

# Port registers on the routed tree
# Sign-off allows a port register 5% of the period from its clock's mean arrival. A leaf net of
# port registers more than port_skew_share of the period before sign-off's mean on the extracted
# parasitics sends the level to the second session, which buffers it to within that share, as the
# tree stage does on placement parasitics (flow/clock_balance.tcl). The 2% left is for the
# balanced leaf's rerouted wire, which the balance estimates from placement. On run 8's top this
# took the intake's leaf from 74.5 to 22.7 ps before the mean with two buffers; repair then gave
# setup and hold back as they were (+21.0 and +10.6 ps, six resized cells and one hold buffer).
set port_skew_share 0.03
proc early_port_leaf_count {} {
  set count 0
  dict for {clock pins} [port_register_clock_pins] {
    set target [expr {$::port_skew_share * [get_property [get_clocks $clock] period]}]
    lassign [early_port_leaves $clock $pins $target] early mean earliest
    puts [format "%s: %d leaf nets of port registers of %s more than %.1f ps before its mean of %.1f ps%s" $::level \
      [llength $early] $clock $target $mean [expr {[llength $early] ? [format ", the earliest by %.1f ps" $earliest] : ""}]]
    incr count [llength $early]
  }
  return $count
}

# Misses
proc misses {step} {
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  puts [format "%s %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $::level $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    $slew_misses $capacitance_misses]
  return [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $slew_misses > 0
    || $capacitance_misses > 0}]
}

# Repeaters on routed nets over the slew limit (top)
# The procedures are in flow/top_eco.tcl, which only the top reads.
if {$level ni $partitions} {
  source [file dirname [info script]]/top_eco.tcl
}

# Second session: rerouting
# The swaps of the first session are applied before the incremental global routing opens, so that
# they keep every wire, and its parasitics hold for these wires.
if {[info exists ::env(ECO_REROUTE)]} {
  if {$eco_round == 1} {
    set file [open $build/11_eco.swaps]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line ne ""} {
        lassign $line name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      }
    }
    close $file
  }
  read_extracted_again
  record_repair vt_swap
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [layout $inst]
  }
  global_route -start_incremental
  # Repair
  # Repair estimates each net that it changes from placement, and the others keep their extracted
  # parasitics. Without an estimate source it keeps the extracted network of a changed net, whose
  # pins no longer match it.
  estimate_parasitics -placement
  read_extracted_again
  balance_port_registers $port_skew_share
  size_sram_clock_gates
  if {$level ni $partitions} {
    route_repeaters
  }
  repair_design
  repair_setup setup
  repair_hold hold
  repair_setup setup_after_hold

  # Legalization
  # Cells whose layout repair left alone are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [layout $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pad_clock_buffers
  detailed_placement -max_displacement $repair_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of changed nets
  # A net keeps its wire only if its pins and their cells' layouts are as before, because the
  # router takes an existing wire as it is.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [layout $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set changed $name $net
    }
  }
  set changed [dict merge $changed [marker_nets]]
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$level: [dict size $changed] nets rerouted"
  global_route -end_incremental -congestion_report_file $build/11_eco.congestion

  # Detailed routing
  # The router can stop with DRT-1231 on a pin without an access point on a net that repair did
  # not touch. That net's wire is then removed as well and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $build/11_eco.drc -verbose 1]} message]} {
      break
    }
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have} $route_log -> pin_name]} {
      error "$level: detailed routing stopped ($message)"
    }
    # The database keeps the router's escapes in the name, as in \[21\].
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$level: detailed routing stopped at $pin_name, which is not in the database"
    }
    set net [$iterm getNet]
    puts "$level: $pin_name has no access point, rerouting [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Violations left at convergence are carried on, as after the first detailed routing.
  set violations [drt::detailed_route_num_drvs]
  puts "$level: $violations routing violations at convergence, listed in $build/11_eco.drc"

  # Database, written ahead of extraction
  write_db $build/11_eco.odb

  # Extraction of the repaired design
  read_extracted_parasitics $build/11_eco.spef
  record_repair rerouted

  # Further rounds at the top
  # The reroute moves wires that repair did not touch, and no repair follows it in its round. In
  # run 12's fourth pass place1231/A ended 0.5 ps over the slew limit that way, and in a trial of
  # the top on run 12's partitions side_buffer_56/A read 0.345 ns at SS after a round that had
  # repaired every slew miss before it. At the top a miss left after a round starts another
  # round on the database that this one wrote, up to $eco_rounds rounds; what the last leaves
  # goes to sign-off. A partition has one round, for the reason given with misses_kept below.
  set eco_rounds 3
  if {$level ni $partitions && [misses "round $eco_round"] && $eco_round < $eco_rounds} {
    puts "$level: rerouting round [expr {$eco_round + 1}] in a new session"
    if {[catch {exec env ECO_REROUTE=1 ECO_ROUND=[expr {$eco_round + 1}] openroad -no_init -no_splash -exit \
                  [info script] >@ stdout 2>@ stderr} message]} {
      error "$level: rerouting round [expr {$eco_round + 1}] failed ($message)"
    }
    exit
  }

  # Report
  stage_report 11_eco {{report_check_types -max_slew -max_capacitance -max_fanout -violators}}
  exit
}

# Extraction
keep_wires
define_process_corner -ext_model_index 0 X
read_extracted_parasitics $build/11_eco.spef
put_back_wires
record_repair extracted

proc finish_without_routing {} {
  global build
  puts "$::level: routing kept"
  file copy -force $build/10_detail.drc $build/11_eco.drc
  write_db $build/11_eco.odb
  stage_report 11_eco {{report_check_types -max_slew -max_capacitance -max_fanout -violators}}
  exit
}

if {![misses extracted] && ![dict size [marker_nets]] && ![early_port_leaf_count]} {
  finish_without_routing
}


# Pins of every net and the layout of every cell before repair
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [layout $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair crashes in the global router's callback (signal 11) unless an incremental global
# routing is open, even when it only swaps threshold voltages.
global_route -start_incremental

# Threshold voltage swaps
# A swap keeps every wire, so the swaps come ahead of any repair that needs rerouting. On run 4's
# database, repair with all its moves reported +20.1 ps of setup, and the rerouted design
# measured -28.1 ps. RVT and LVT go first, and SLVT takes what they leave.
set vt_swaps {-sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  -skip_size_down -skip_last_gasp}
keep_wires
set_dont_use $placement_dont_use
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 {*}$vt_swaps
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt_cells
  set_dont_use $placement_dont_use
  foreach cell [get_lib_cells */$slvt_cells] {
    set kept_out 0
    foreach pattern $placement_dont_use {
      if {[string match $pattern [get_name $cell]]} {
        set kept_out 1
      }
    }
    if {!$kept_out} {
      tee -quiet -variable unused [list report_equiv_cells -vt $cell]
    }
  }
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 {*}$vt_swaps
  set_dont_use $slvt_cells
}

# The resizer may also swap to a cell of another layout (HB4xp67_R to BUFx4_L twice on run 4's
# database). Such a cell takes the twin of its own cell at the threshold voltage chosen.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [layout $inst]} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      error "$level: repair changed $name to [[$inst getMaster] getName]"
    }
    set twin [lindex [dict get $cells_before $name] 0]_ASAP7_75t_$vt
    puts "$level: $name takes $twin in place of [[$inst getMaster] getName]"
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [lindex [get_lib_cells */$twin] 0]
  }
}

# The driver of a pin over the slew or capacitance limit takes LVT, and SLVT if LVT leaves it
# over, since both keep the layout. In run 4 one BUFx2 gave the batch former's 18 slew misses at
# SS (up to 0.332 ns), and its LVT twin gives 0.288 ns.
foreach {from to} {R L L SL} {
  tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s.*\(VIOLATED\)$} $checks] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] [get_cells -of_objects $driver]
    }
  }
  dict for {name inst} $drivers {
    set cell [get_property $inst ref_name]
    if {[string match *_ASAP7_75t_$from $cell]} {
      puts "$level: $name drives a pin over its limit, [get_name $inst] takes ${to}VT"
      replace_cell $inst [lindex [get_lib_cells */[string range $cell 0 end-[string length $from]]$to] 0]
    }
  }
}


# The swapped cells' wires are put back, and with them the extracted parasitics.
put_back_wires
read_extracted_again
record_repair vt_swap
check_slvt_share
# In a partition, slew and capacitance misses alone keep the routing and go to sign-off as they
# are. Rerouting for them alone did not converge on run 7's slice: six scan enable pins at
# 0.324 ns behind a BUFx16f already at SLVT needed one buffer on one net, and the router, in a
# fresh session on the slice's own routed database, went from 1,037 to 987 violations of M1 and
# M2 spacing away from the two nets it had changed, as it had on the session's restored wires
# (1,037, 987, 986). At the top they go to the second session: its reroute converged in runs 7,
# 8, 10 and 11, and in run 12 the top kept 30 slew misses up to 0.353 ns at SS after its swaps
# (56 loads of net1342 behind one BUFx5, and u_slice3/clk) with setup and hold met.
# Violations that the router left, and early port registers, go to the second session whatever
# the timing.
set markers [dict size [marker_nets]]
puts "$level: $markers nets in the router's remaining markers"
set misses_kept [expr {$level in $partitions && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}]
if {!$markers && ![early_port_leaf_count] && (![misses vt_swap] || $misses_kept)} {
  finish_without_routing
}

# Rerouting in a fresh session
# Extraction in this session has rewritten every wire, and the wires put back from their copies
# are not the router's own: on run 7's top, rerouting on them found 919 violations after its
# first iteration, and the same repair in a fresh session 65. A second session therefore opens
# the routed database as the router left it, applies the swaps of this one and reads its
# parasitics, and repairs and reroutes from there.
set file [open $build/11_eco.swaps w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    puts $file [list $name [[$inst getMaster] getName]]
  }
}
close $file
puts "$level: rerouting in a second session"
if {[catch {exec env ECO_REROUTE=1 openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
  error "$level: rerouting session failed ($message)"
}
exit
