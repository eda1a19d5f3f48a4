# Global routing and timing repair on its parasitics
set checkpoint 8_cts.odb
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/repair.tcl
read_built_constraints
set_wire_rc -clock -layer $clock_estimate_layer

# Layers
set top_routing_layer [expr {$level in $partitions ? $partition_top_layer : $top_layer}]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
# The batch former is tall and narrow, and the wires of its age matrix run mostly north to
# south. With the platform's derate its vertical layers overflowed by 13% over the matrix
# while M4 and M6 stayed under 40%, so M3 and M5 keep their whole capacity there and the
# other layers keep 15%.
if {$level eq "batch_former"} {
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.15
  set_global_routing_layer_adjustment M3 0
  set_global_routing_layer_adjustment M5 0
}
# At the top, about 500 nets cross the batch former, and only the south channel takes them
# across. With the derate that channel and the channels beside the batch former overflowed
# while no layer was a quarter used over the die, so the top routes at full capacity.
if {$level eq "snipefish"} {
  set_global_routing_layer_adjustment M2-$top_routing_layer 0
}

# Global routing
# Congestion is reported rather than fatal here, so that the overflow can be read on the map.
global_route -congestion_report_file $build/9_route.congestion -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
record_repair routed

# Repair on routing parasitics
repair_design
repair_setup setup
repair_hold hold
repair_setup setup_after_hold
global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/9_route.congestion_repaired
estimate_parasitics -global_routing
record_repair legalized

write_db $build/9_route.odb

# Report
stage_report 9_route {{report_check_types -max_slew -max_capacitance -max_fanout -violators}}
