# Detailed routing
set checkpoint 9_route.odb
source [file dirname [info script]]/open.tcl
set top_routing_layer [expr {$level in $partitions ? $partition_top_layer : $top_layer}]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
# Detailed routing stops after two iterations in this pass. The first iteration took 50 to 85
# minutes at every level and left thousands of violations, and what remains after the second
# is counted in the final report.
set iterations 2
detailed_route -output_drc $build/10_detail.drc -droute_end_iter $iterations -verbose 1
write_db $build/10_detail.odb
