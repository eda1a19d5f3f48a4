# Partition views for the top: the abstract LEF, or the Liberty of one corner
set view $::env(VIEW)
if {$view ne "lef"} {
  set view_corners [list $view]
}
set checkpoint 7_place.odb
source [file dirname [info script]]/open.tcl

# Abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  exit
}

# Constraints without the input drivers
# write_timing_model would count the clock port's driver into every arc, so the view is
# written from the SDC less its set_driving_cell lines.
set file [open [file dirname [info script]]/../constraints/$level.func.sdc]
set lines [split [read $file] "\n"]
close $file
set file [open $build/8_abstract.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $file
read_constraints $build/8_abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Timing model
write_timing_model -scene $view -library_name ${level}_$view -cell_name $level $build/$level.$view.lib
