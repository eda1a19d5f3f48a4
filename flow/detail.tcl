# Detailed routing
set checkpoint 9_route.odb
source [file dirname [info script]]/open.tcl
set top_routing_layer [expr {$level in $partitions ? $partition_top_layer : $top_layer}]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
# The batch former's age matrix needs two thirds of M3 and M5 over its area, and the router
# took 50 minutes an iteration there with some 20,000 violations left after two. Its routing
# stops after five iterations, and what remains is counted in the report.
set iterations [expr {$level eq "batch_former" ? 5 : 64}]
detailed_route -output_drc $build/10_detail.drc -droute_end_iter $iterations -verbose 1
write_db $build/10_detail.odb
