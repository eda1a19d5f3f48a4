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

# SLVT is kept for timing repair alone, to hold it under a quarter of the cells.
set_dont_use $placement_dont_use
set_dont_use $slvt_cells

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

# Cells and Vt mix
proc vt_mix {} {
  set mix {cells 0 flops 0 area 0.0 R 0 L 0 SL 0}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set mix area [expr {[dict get $mix area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict incr mix cells
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict incr mix flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr mix $vt
    }
  }
  return $mix
}

# Setup slack in ps and SLVT count after each repair step
set repairs {}
proc record_repair {step} {
  upvar #0 repairs repairs
  set mix [vt_mix]
  lappend repairs [format "%-10s %8.1f %10.1f %6d %6d" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [dict get $mix cells] [dict get $mix SL]]
}

# Timing repair
# Setup is repaired in RVT and LVT first, and only what they leave gets SLVT. The specification
# holds SLVT at 25% of the level's cells, so the stage stops above that.
estimate_parasitics -placement
record_repair before
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
record_repair rvt_lvt
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt_cells
  set_dont_use $placement_dont_use

  # OpenROAD keeps the Vt alternatives that it found for a cell in the first pass, where SLVT
  # was barred. Reporting those of each usable SLVT cell renews the list of its group.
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

  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
  set_dont_use $slvt_cells
  record_repair slvt
}
set mix [vt_mix]
set slvt_share [expr {100.0 * [dict get $mix SL] / [dict get $mix cells]}]
if {$slvt_share > $slvt_limit} {
  error [format "%s: SLVT is %.1f%% of %d cells after timing repair, above %d%%" $level $slvt_share [dict get $mix cells] $slvt_limit]
}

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
set mix [vt_mix]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells [dict get $mix cells]
puts $report [format "cells %d\nflops %d\nrvt %d\nlvt %d\nslvt %d (%.1f%%)" $cells [dict get $mix flops] \
  [dict get $mix R] [dict get $mix L] [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / $cells}]]
set die [$block getDieArea]
puts $report [format "die_um %.3f x %.3f\nutilization %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[dict get $mix area] / $core_area}]]
puts $report [format "wns_ps %.1f\ntns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "\ntiming repair (step, wns_ps, tns_ps, cells, slvt)"
puts $report [join $repairs "\n"]
close $report
puts [exec cat $build/7_place.report]

# Picture, 1600 pixels along its longer side
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 1600}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/7_place.png
