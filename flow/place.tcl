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

# SLVT is left to timing repair after the clock tree, to keep it under a quarter of the cells.
set_dont_use $placement_dont_use

# Global placement
# The congestion estimate uses the level's own signal layers.
set_routing_layers -signal M2-[expr {$level in $partitions ? $partition_top_layer : $top_layer}]
global_placement -timing_driven -routability_driven -density [dict get $place_density $level]

# Electrical repair
# Repair leaves a net that case analysis holds alone, so scan_en, which reaches every scan flop
# and clock gate, is set free to get its buffer tree and held again before timing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
tee -file $build/7_place.timing {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $build/7_place.timing -append {report_checks -path_delay min -group_path_count 3 -digits 1}

write_db $build/7_place.odb

# Worst paths by RTL module
# Each end is given the module of the longest instance path in the synthesis map that holds it.
set file [open $build/1_synth.modules]
set modules {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line path module
  dict set modules $path $module
}
close $file

proc module_of {pin} {
  upvar #0 modules modules level level
  set name [string map {\\ {}} [get_full_name $pin]]
  set found $level
  set longest 0
  dict for {path module} $modules {
    if {[string first "$path." $name] == 0 && [string length $path] > $longest} {
      set found $module
      set longest [string length $path]
    }
  }
  return $found
}

set report [open $build/7_place.report w]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
puts $report "worst paths (slack ps, start, start module, end, end module)"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $report [format "%8.1f  %s  (%s)  ->  %s  (%s)" [get_property $path slack] \
    [get_full_name $start] [module_of $start] [get_full_name $end] [module_of $end]]
}

# Size, utilization and Vt mix
set cells 0
set flops 0
set area 0.0
set vts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "cells %d\nflops %d\nrvt %d\nlvt %d\nslvt %d (%.1f%%)" $cells $flops \
  [dict get $vts R] [dict get $vts L] [dict get $vts SL] [expr {100.0 * [dict get $vts SL] / $cells}]]
set die [$block getDieArea]
puts $report [format "die_um %.3f x %.3f\nutilization %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {$area / $core_area}]]
puts $report [format "wns_ps %.1f\ntns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $build/7_place.report]

# Picture, 1600 pixels along its longer side
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 1600}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/7_place.png
