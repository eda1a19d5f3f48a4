# Hand-off timing views at one CORNER (SS, FF or TT), read the way an integrator reads them, for OpenSTA's sta
# STEP=reference times LEVEL's hand-off netlist and parasitics and writes the clock arrival at
# the registers that its sign-off run counted the port budgets from. STEP=models times each
# level's Liberty against its sign-off run's port slack and links the top netlist to the
# partitions' Liberty.
source [file dirname [info script]]/../flow/settings.tcl
suppress_msg 1212
set step $::env(STEP)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set signoff $::env(SIGNOFF)
set work $::env(WORK)
set levels {queue_slice batch_former snipefish}
set misses 0

proc miss {text} {
  incr ::misses
  if {$::misses <= 40} {
    puts "MISS $::corner: $text"
  }
}

proc ps {nanoseconds} {
  return [sta::time_sta_ui [expr {$nanoseconds * 1e-9}]]
}

# Runs a reader and counts each warning it prints as a miss, because OpenSTA only warns about
# a cell or port that a netlist names and a library lacks.
proc read_checked {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} result]
  set log [split [string trimright [sta::redirect_string_end]] "\n"]
  if {$code} {
    miss "$label: $result"
    return 0
  }
  set warnings [lsearch -all -inline $log Warning*]
  if {[llength $warnings]} {
    miss "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return 1
}

# The sign-off run's constraints, reference pins and worst slack at each port, from its sta.tsv.
# An input's slack is the worst over the endpoints whose worst path starts at it.
proc signoff_table {file} {
  set table [dict create sdc {} reference {} slack {}]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      sdc {
        dict lappend table sdc [lrange $fields 1 end]
      }
      reference {
        dict set table reference [lindex $fields 1] [lrange $fields 2 3]
      }
      slack {
        lassign $fields - side kind - slack endpoint startpoint
        if {$kind in {"output setup" "output hold"}} {
          set port $endpoint
        } elseif {$kind in {setup hold}} {
          set port $startpoint
        } else {
          continue
        }
        if {[regexp {[/$]} $port]} {
          continue
        }
        set key [list $port $side]
        if {![dict exists $table slack $key] || $slack < [dict get $table slack $key]} {
          dict set table slack $key $slack
        }
      }
    }
  }
  close $stream
  return $table
}

proc object_name {word} {
  regsub {^(ports|clocks|pins|lib_cells):} $word {} name
  return $name
}

set view [dict get {SS slow FF fast TT typical} $corner]
foreach file [concat [dict get $liberty $view] [list $sram_liberty]] {
  read_liberty $file
}
# Each level's late model serves late paths and its early model early paths.
foreach partition $partitions {
  read_checked "read_liberty $partition" [list read_liberty -max $handoff/$partition/$partition.$corner.lib]
  read_checked "read_liberty $partition early" [list read_liberty -min $handoff/$partition/$partition.$corner.min.lib]
}

# Reference arrivals
# The budgets count from one register's clock pin: its late arrival for setup, its early
# arrival for hold. Its mean must match the sign-off run's, or the hand-off netlist and
# parasitics are not the ones that sign-off timed.
if {$step eq "reference"} {
  set level $::env(LEVEL)
  set table [signoff_table $signoff/$level/timing/func/$corner/sta.tsv]
  read_checked "read_verilog $level.v" [list read_verilog $handoff/$level/$level.v]
  read_checked "link_design $level" [list link_design -no_black_boxes $level]
  read_checked "read_spef $level.$corner.spef" [list read_spef $handoff/$level/$level.$corner.spef]
  set ::clock_tree_built 1
  read_checked "read_sdc $level.func.sdc" [list read_sdc $handoff/$level/$level.func.sdc]
  set_propagated_clock [all_clocks]
  set stream [open $work/$level.$corner.reference w]
  dict for {clock reference} [dict get $table reference] {
    lassign $reference name mean
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      miss "$level: no reference pin $name for $clock"
      continue
    }
    set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
    set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
    set measured [expr {($late + $early) / 2 * 1e9}]
    if {abs($measured - $mean) > 0.001} {
      miss [format "%s: mean arrival %.1f ps at %s, the sign-off run's is %.1f ps" $level [expr {$measured * 1000}] $name [expr {$mean * 1000}]]
    }
    puts $stream [list $clock [expr {$late * 1e9}] [expr {$early * 1e9}]]
    puts [format "%s at %s: %s arrives at %s at %.1f ps late and %.1f ps early" $level $corner $clock $name [expr {$late * 1e12}] [expr {$early * 1e12}]]
  }
  close $stream
  if {$misses} {
    puts "HANDOFF REFERENCE $level $corner: $misses misses"
    exit 1
  }
  puts "HANDOFF REFERENCE $level $corner: pass"
  exit 0
}

# Ports of a module as the hand-off netlist declares them
proc declarations {file module} {
  set stream [open $file]
  set found {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
      lappend found [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  return $found
}

# Each level's Liberty against its sign-off run
# The model sits alone in a wrapper with the sign-off run's clocks, derates, drivers, loads and
# port budgets. The model hides the register that a budget counts from, so each budget is moved
# by that register's arrival: late on the setup side, early on the hold side. Ports under a
# path exception are left out, since the model does not carry the exception.
# Port slack from a model may differ from the layout's by its table interpolation.
set tolerance_ps [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 10.0}]
foreach level $levels {
  set tsv $signoff/$level/timing/func/$corner/sta.tsv
  set references $work/$level.$corner.reference
  if {![file readable $tsv] || ![file readable $references]} {
    miss "$level: no sign-off timing or reference arrivals at $corner"
    continue
  }
  if {$level eq "snipefish" && (![read_checked "read_liberty snipefish" [list read_liberty -max $handoff/$level/$level.$corner.lib]]
      || ![read_checked "read_liberty snipefish early" [list read_liberty -min $handoff/$level/$level.$corner.min.lib]])} {
    continue
  }
  set ports [declarations $handoff/$level/$level.v $level]
  if {![llength $ports]} {
    miss "$level: no port declarations in $level.v"
    continue
  }
  set wrapper $work/${level}_handoff.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_handoff ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  $level model ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $stream "endmodule"
  close $stream
  if {![read_checked "read_verilog ${level}_handoff.v" [list read_verilog $wrapper]] ||
      ![read_checked "link_design ${level}_handoff" [list link_design -no_black_boxes ${level}_handoff]]} {
    continue
  }
  set cell [lindex [get_lib_cells */$level] 0]
  set lib_ports [lmap port [get_lib_pins -of_objects $cell] {get_property $port name}]
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $lib_ports} {
      miss "$level: port [get_full_name $port] of the netlist is not in the Liberty cell"
    }
  }

  set arrival {}
  set stream [open $references]
  while {[gets $stream line] >= 0} {
    dict set arrival [lindex $line 0] [lrange $line 1 2]
  }
  close $stream
  set table [signoff_table $tsv]
  set excepted {}
  foreach row [dict get $table sdc] {
    set command [lindex $row 0]
    set object [object_name [lindex $row end]]
    switch $command {
      create_clock {
        create_clock -name [lindex $row 2] -period [ps [lindex $row 4]] [get_ports $object]
      }
      set_clock_uncertainty {
        set_clock_uncertainty [lindex $row 1] [ps [lindex $row 2]] [get_clocks $object]
      }
      set_timing_derate {
        if {[llength $row] == 3} {
          set_timing_derate {*}[lrange $row 1 2]
        }
      }
      set_driving_cell {
        set_driving_cell -lib_cell [lindex $row 2] -pin [lindex $row 4] [get_ports $object]
      }
      set_load {
        set_load [lindex $row 2] [get_ports $object]
      }
      set_case_analysis {
        set_case_analysis [lindex $row 1] [get_ports $object]
      }
      set_input_delay - set_output_delay {
        lassign $row - delay - clock side
        set clock [object_name $clock]
        lassign [expr {[dict exists $arrival $clock] ? [dict get $arrival $clock] : {0 0}}] late early
        set shift [expr {$side eq "-max" ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
        $command -clock $clock $side -add_delay [ps $delay] [get_ports $object]
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        foreach word [join $row] {
          if {[string match ports:* $word]} {
            lappend excepted [object_name $word]
          }
        }
      }
    }
  }
  set_propagated_clock [all_clocks]

  # Port slack, model against layout
  # Differences are summed up by direction and check, since a view that is off is usually off
  # for a whole group of ports.
  set groups {}
  dict for {key signoff_slack} [dict get $table slack] {
    lassign $key name side
    set check [dict get {max setup min hold} $side]
    if {$name in $excepted} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      miss "$level: the sign-off run times port $name, which the netlist lacks"
      continue
    }
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      miss "$level: no $check path through $name in the model"
      continue
    }
    dict lappend groups "[get_property $port direction] $check" [list [expr {$slack - [ps $signoff_slack]}] $name]
  }
  if {![dict size $groups]} {
    miss "$level: no port slack to compare"
  }
  dict for {group differences} $groups {
    set sorted [lsort -real -index 0 $differences]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
    set outside 0
    foreach difference $sorted {
      if {abs([lindex $difference 0]) > $tolerance_ps} {
        incr outside
      }
    }
    set summary [format "%s %s at %s: %d ports, model less sign-off %+.1f to %+.1f ps, median %+.1f" \
      $level $group $corner [llength $sorted] [lindex $low 0] [lindex $high 0] $median]
    puts $summary
    if {$outside} {
      set worst [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
      miss [format "%s %s: %d of %d ports beyond %.0f ps, worst %s at %+.1f ps" $level $group $outside \
        [llength $sorted] $tolerance_ps [lindex $worst 1] [lindex $worst 0]]
    }
  }
}

# Top netlist on the partitions' Liberty
# Read last, because the top's model wrapper would otherwise bind to this netlist's module
# rather than to the Liberty cell.
read_checked "read_verilog snipefish.v" [list read_verilog $handoff/snipefish/snipefish.v]
if {[read_checked "link_design snipefish" {link_design -no_black_boxes snipefish}]} {
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_batch} {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell is_hierarchical] || [get_property [get_lib_cells -of_objects $cell] name] ni $partitions} {
      miss "$instance is not bound to a partition's Liberty cell"
    }
  }
  puts "top netlist linked: [sta::network_leaf_instance_count] leaf instances"
}

if {$misses} {
  puts "HANDOFF TIMING $corner: $misses misses"
  exit 1
}
puts "HANDOFF TIMING $corner: pass"
