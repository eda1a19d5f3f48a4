# Early Liberty timing model of the loaded design, for the hand-off
# write_timing_model gives each output one clock-to-output arc from its latest arrival, and the
# level above takes the early derate of that late delay on its hold paths. In run 14's hand-off
# that left output hold up to 28.7 ps optimistic against each level's sign-off: the model lacks
# the faster paths to a port and the clock tree's early derate. The early model is the late one
# with each clock-to-output table moved so that, once the level above derates it early, it gives
# the port's earliest arrival as this session times it. An integrator reads it with
# read_liberty -min beside the late model read with -max.

# Earliest arrival at each output for each output transition, in ps from the clock edge at time
# 0, with the loaded constraints and their derates. Every path to an output starts at a register
# or a memory, since no model has an input to output arc; a path from an input stops the stage.
proc early_output_arrivals {} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      set path_end [find_timing_paths -path_delay min -${rf}_to $port]
      if {[llength $path_end] != 1} {
        continue
      }
      # A startpoint without a hierarchy separator is a port of the level.
      set start [get_full_name [get_property $path_end startpoint]]
      if {![string match */* $start]} {
        error "early model: the earliest path to [get_full_name $port] starts at the input $start"
      }
      dict set arrivals [get_full_name $port] $rf [expr {[$path_end data_arrival_time] * 1e12}]
    }
  }
  return $arrivals
}

# Early derate of every cell, from the constraints' set_timing_derate lines
proc early_cell_derate {sdc_lines} {
  set derate ""
  foreach line $sdc_lines {
    if {[regexp {^\s*set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)\s*$} $line -> factor]} {
      set derate $factor
    }
  }
  if {$derate eq ""} {
    error "early model: the constraints set no early cell derate for the whole design"
  }
  return $derate
}

# Value of a one-dimensional load table at a load, linear between its points and beyond its ends
proc table_at_load {index values load} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] low high
  lassign [lrange $values $segment $segment+1] low_value high_value
  return [expr {$low_value + ($load - $low) * ($high_value - $low_value) / ($high - $low)}]
}

# Writes the early model from the late one. Each rising_edge arc's cell_rise and cell_fall table
# is moved by one amount, so that its value at the pin's own load (the load the late model was
# written with) is the earliest arrival divided by the early derate. Slew tables, checks and the
# clock tree path attributes stay as they are. Every output arc needs an arrival, and every
# arrival an arc, or the stage stops.
proc write_early_timing_model {late_file early_file arrivals early_derate} {
  set stream [open $late_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set written {}
  set pin ""
  set load 0.0
  set type ""
  set rf ""
  set index {}
  set moved 0
  foreach line $lines {
    if {[regexp {^(\s*library\s*\(\s*)([^\s\)]+)(\s*\).*)$} $line -> head name tail]} {
      set line "$head${name}_min$tail"
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^"\)]+)"?\s*\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> load]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> rf]} {
      set index {}
    } elseif {$rf ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
      set index [lmap number [split $numbers ","] {string trim $number}]
    } elseif {$rf ne "" && [regexp {^\s*values\s*\(} $line]} {
      if {![regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head numbers tail]} {
        error "early model: no rule to move the table at '$line' in $late_file"
      }
      set values [lmap number [split $numbers ","] {string trim $number}]
      if {[llength $index] > 1 && [llength $values] != [llength $index]} {
        error "early model: the table of $pin $rf has [llength $values] values for [llength $index] loads"
      }
      if {![dict exists $arrivals $pin $rf]} {
        error "early model: no early arrival at $pin for $rf, which the late model times"
      }
      set target [expr {[dict get $arrivals $pin $rf] / $early_derate}]
      set shift [expr {$target - [table_at_load $index $values $load]}]
      set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ","]$tail
      dict set used $pin $rf 1
      incr moved
      set rf ""
    } elseif {[regexp {^\s*\}} $line]} {
      set rf ""
    }
    lappend written $line
  }
  dict for {pin transitions} $arrivals {
    dict for {rf arrival} $transitions {
      if {![info exists used] || ![dict exists $used $pin $rf]} {
        error "early model: $pin has an early $rf arrival but no clock-to-output arc in $late_file"
      }
    }
  }
  set stream [open $early_file w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  puts "early model: $moved clock-to-output tables moved to the earliest arrivals at an early derate of $early_derate"
}
