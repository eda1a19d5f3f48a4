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

# Timing repair
source [file dirname [info script]]/repair.tcl
estimate_parasitics -placement
record_repair before
repair_setup rvt_lvt

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
tee -file $build/7_place.timing {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $build/7_place.timing -append {report_checks -path_delay min -group_path_count 3 -digits 1}

write_db $build/7_place.odb

# Report
read_modules $build/1_synth.modules
set report [open $build/7_place.report w]
worst_paths $report max slow 20
size_report $report
puts $report [format "wns_ps %.1f\ntns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "\n[repair_table]"
close $report
puts [exec cat $build/7_place.report]
picture $build/7_place.png
