# Hand-off files of one level from its final database: netlists, or the top's abstract or one corner's timing model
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
# The top is timed with the partitions' hand-off views, as sign-off times it.
set corner [expr {$view eq "netlist" ? "slow" : $view}]
if {$view ne "lef"} {
  define_corners $corner
  foreach file [dict get $liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $sram_liberty
  if {$level ni $partitions} {
    foreach partition $partitions {
      read_liberty -corner $corner $builds/$partition/views/$partition.$corner.lib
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
tee -variable log [list read_sdc $sdc]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $log warning]} {
  error "$sdc: $warning"
}
file delete $sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/timing_model.tcl
write_derated_timing_model $lines $corner ${level}_$corner $level $folder/$level.[dict get $corner_tags $corner].lib
