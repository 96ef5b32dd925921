# slc_bank routing: global and detailed route, each with repair at both corners, then fill

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LAYOUT_HOOKS)

set corners {slow fast}
load_corner_stage 4_cts $corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
skip_noise_repair

# global route
# A route that leaves an edge with no free track stops the stage here, before detailed routing.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -guide_file $build/route.guide -congestion_report_file $build/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $build/route_timing.rpt
set file [open $report w]
puts $file "global route, before repair"
report_corner_slack $file $corners
close $file

# repair on the global routes
global_route -start_incremental
# scan_en is held by case analysis here, which keeps the repair off its tree (sign-off found 10 SE pins
# at 0.464 ns against 0.32 ns on bank-route-6). The case is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design_all_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_repaired.rpt
estimate_parasitics -global_routing

set file [open $report a]
puts $file "global route, after repair"
report_corner_slack $file $corners
close $file

# antennas
# The kit's technology LEF states no antenna rules, so this only confirms that nothing is found.
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$antennas} {
    error "$antennas antenna violations after global route"
}

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# repair on extracted wires
# Hold read about 9 ps worse on extracted wires than on the global routes, and sign-off 3 ps worse
# still (run bank-route-3), so the last hold repair works on the extracted routes.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed $rules $SETUP_MARGIN $HOLD_MARGIN

check_route_markers $build/route_drc.rpt
set file [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set file [open $report a]
puts $file "detailed route: $markers DRC markers"
close $file
puts "route: $markers DRC markers"
if {$markers} {
    error "$markers DRC markers after detailed routing"
}

# fill
filler_placement $FILL_CELLS
global_connect

# checks
check_placement
check_supplies
check_slvt_share $SLVT_SHARE_MAX

report_design_area
report_cell_usage
save_stage 5_route

# The database is saved first, because extraction drops the router's patches from it.
extract_parasitics -ext_model_file $rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
set file [open $report a]
puts $file "detailed route, extracted"
report_corner_slack $file $corners
close $file
