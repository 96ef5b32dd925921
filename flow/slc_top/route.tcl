# slc_top global route, for the congestion of the spine channel

source $::env(FLOW_LIB)/setup.tcl

load_stage 3_place
read_constraints $::env(SDC_FILE)

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# The unbuffered clock net is left out: before the tree it is one net to every register, and its route
# would say nothing of the trunk that will run in the spine channel.
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion \
    -skip_large_fanout_nets $ROUTE_SKIP_FANOUT -verbose
write_guides $build/groute.guide

estimate_parasitics -global_routing
report_wns -digits 1 > $build/groute_timing.rpt
report_tns -digits 1 >> $build/groute_timing.rpt

save_stage 4_groute
