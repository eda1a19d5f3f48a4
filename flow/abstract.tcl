# Partition views: the abstract LEF, or the Liberty of one corner
# Early views come from the globally routed database and let the top start while the
# partition is detail-routed. The hand-off views in views/ come from the final database and
# its extracted parasitics, and sign-off times the top with those.
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
if {$view ne "lef"} {
  set view_corners [list $view]
}
set checkpoint [expr {$source eq "early" ? "9_route.odb" : "final.odb"}]
source [file dirname [info script]]/open.tcl
set folder [expr {$source eq "early" ? $build : "$build/views"}]
file mkdir $folder

# Abstract
# The abstract blocks each layer that the partition uses over the block's bounding box, which
# is only the extent of its shapes: the rows before detailed routing, the routed wires after.
# An obstruction over the die, in this session only, makes it the die in both views, so the
# top built on the early view meets the same obstructions in the hand-off view.
if {$view eq "lef"} {
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findRoutingLayer 1]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef

  # Obstructions on implant layers
  # An SLVT cell brings obstructions on SLVTN and SLVTP, which no router reads and the early view
  # may not have, so the view keeps obstructions on routing and cut layers only.
  set routed {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend routed [$layer getName]
    }
  }
  set file [open $folder/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer ni $routed}]
    }
    if {$skip} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set file [open $folder/$level.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "abstract: $dropped lines of obstructions on other than routing and cut layers left out"

  # Hand-off view against the early one
  # The comparison reads routing and cut layers only, as both views now hold no others.
  if {$source eq "final"} {
    foreach {name path} [list final $folder/$level.lef early $build/$level.lef] {
      set file [open $path]
      set kept {}
      set skip 0
      foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
          set skip [expr {$layer ni $routed}]
        } elseif {![regexp {^\s*RECT } $line]} {
          set skip 0
        }
        if {!$skip} {
          lappend kept $line
        }
      }
      close $file
      set $name $kept
    }
    set number 0
    foreach line $final other $early {
      incr number
      if {$line ne $other} {
        error "$folder/$level.lef differs from the early view that the top was built on, from line $number: '$line' against '$other'"
      }
    }
  }
  exit
}

# Parasitics
if {$source eq "early"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
} else {
  read_spef $build/final.spef
}

# Constraints without the port environment
# write_timing_model would count the clock port's driver into every arc and the SDC's output
# load into every output arc, so the view is written from the SDC less its set_driving_cell and
# set_load lines. The top puts its own drivers and loads on the pins.
set file [open [file dirname [info script]]/../constraints/$level.func.sdc]
set lines [split [read $file] "\n"]
close $file
# The port budget set that the SDC sources from constraints/budgets/ is written in line.
set expanded {}
foreach line [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)}] {
  if {[regexp {^\s*source .* budgets (\S+)\]\s*$} $line -> budget]} {
    set file [open [file dirname [info script]]/../constraints/budgets/$budget]
    lappend expanded {*}[split [string trimright [read $file] "\n"] "\n"]
    close $file
  } else {
    lappend expanded $line
  }
}
set file [open $folder/$level.abstract.sdc w]
puts $file [join $expanded "\n"]
close $file
set ::clock_tree_built 1
# The views are functional: the scan enable is held at 0 as in sign-off's func mode.
set ::env(SIGNOFF_MODE) func
read_constraints $folder/$level.abstract.sdc
set_propagated_clock [all_clocks]

# Timing model
source [file dirname [info script]]/timing_model.tcl
write_derated_timing_model $expanded $view ${level}_$view $level $folder/$level.$view.lib
