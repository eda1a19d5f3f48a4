# Hand-off files of one level from its final database: netlists, or the top's abstract or one corner's timing models
source [file dirname [info script]]/settings.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set builds [file dirname $build]
set view $::env(VIEW)
set folder $::env(HANDOFF)
set_thread_count $::env(THREADS)
suppress_message STA 1212
file mkdir $folder

# Liberty of one corner
# The top is timed with the partitions' views, as sign-off times it: the late view for late
# paths, and for early paths the early view that this hand-off wrote beside it.
set corner [expr {$view eq "netlist" ? "slow" : $view}]
if {$view ne "lef"} {
  define_corners $corner
  foreach file [dict get $liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $sram_liberty
  if {$level ni $partitions} {
    foreach partition $partitions {
      set tag [dict get $corner_tags $corner]
      if {$view eq "netlist"} {
        read_liberty -corner $corner $builds/$partition/views/$partition.$corner.lib
      } else {
        read_liberty -corner $corner -max $builds/$partition/views/$partition.$corner.lib
        read_liberty -corner $corner -min [file dirname $folder]/$partition/$partition.$tag.min.lib
      }
    }
  }
}
read_db $build/final.odb
set block [ord::get_db_block]

# Abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  exit
}

# Netlists
# Masters with supply pins alone (taps, fillers, decaps) are physical only. The logical netlist
# leaves them out, and the physical one keeps them with every supply connection.
if {$view eq "netlist"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  puts "physical-only masters: [lsort $physical]"
  write_verilog -remove_cells $physical $folder/$level.v
  write_verilog -include_pwr_gnd $folder/$level.physical.v
  exit
}

# Timing model
# The constraints lose their set_driving_cell and set_load lines, because write_timing_model
# counts the clock port's driver into every arc and adds the port's load to each output's load
# index (28 ps more at every index on a slice output with 8 fF).
read_spef $build/final.spef
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set sdc $folder/$level.abstract.sdc
set lines [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\M}]
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
set code [catch {tee -variable log [list read_sdc $sdc]} result]
file delete $sdc
if {$code} {
  error "$sdc: $result"
}
if {[regexp -line {^\[WARNING STA-\d+\].*$} $log warning]} {
  error "$sdc: $warning"
}
set_propagated_clock [all_clocks]

# Late and early models
# A partition's late model is the view that the top was built and signed off with, so only its
# early model is written here. The top's late model is written here first.
source [file dirname [info script]]/early_model.tcl
set arrivals [early_output_arrivals]
set tag [dict get $corner_tags $corner]
if {$level in $partitions} {
  set late $builds/$level/views/$level.$corner.lib
} else {
  source [file dirname [info script]]/timing_model.tcl
  set late $folder/$level.$tag.lib
  write_derated_timing_model $lines $corner ${level}_$corner $level $late
}
write_early_timing_model $late $folder/$level.$tag.min.lib $arrivals [early_cell_derate $lines]
