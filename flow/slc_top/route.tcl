# slc_top routing: a global route of the placement for its congestion, or the whole route behind the clock tree

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LAYOUT_HOOKS)

set from $::env(ROUTE_FROM)
set to $::env(ROUTE_TO)
set detailed [expr {$from ne "3_place"}]
load_corner_stage $from {slow fast}
set ::clock_tree_built $detailed
read_constraints $::env(SDC_FILE)

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Before the tree the clock is one net to every register, and its route would say nothing of the trunk
# in the spine channel, so the placement's look leaves it out and may overflow. That look ends here.
if {!$detailed} {
    global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion \
        -skip_large_fanout_nets $ROUTE_SKIP_FANOUT -verbose
    write_guides $build/groute.guide
    estimate_parasitics -global_routing
    report_wns -digits 1 > $build/groute_timing.rpt
    report_tns -digits 1 >> $build/groute_timing.rpt
    save_stage $to
    exit
}

# Behind the tree every net is routed. The router ends once no edge is short of tracks, and lists the
# edges that still use part of the reserve in its congestion report. With any listed, the router's
# routability check must find that the design will route, or the stage stops.
file delete -force $build/route_congestion.rpt
global_route -congestion_report_file $build/route_congestion.rpt -verbose
set overflow 0
if {[file exists $build/route_congestion.rpt]} {
    set file [open $build/route_congestion.rpt]
    set overflow [regexp -all {violation type:} [read $file]]
    close $file
}
if {$overflow && ![will_route $build/route_routability.rpt]} {
    error "$overflow gcells over the reserve and the design will not route, see $build/route_routability.rpt"
}
write_guides $build/route.guide
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it
# is read. Read above, with no wires yet, it took a register 19 ps ahead of the mean on the extracted
# wires at SS (14 ps at FF), so that repair saw the inputs' setup that much better than sign-off does
# and padded their hold that much more. It is read again on the routes.
read_constraints $::env(SDC_FILE)
set report [open $build/route_timing.rpt w]
puts $report "global route: $overflow gcells over the reserve"
puts $report [format "global route, before repair: setup %.1f (slow), hold %.1f (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report

# repair on the global routes
global_route -start_incremental
# scan_en is held by case analysis here, which keeps the repair off its tree, and the clock gate copies
# hang more SE pins on it. The case is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design_all_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set report [open $build/route_timing.rpt a]
puts $report [format "global route, after repair: setup %.1f (slow), hold %.1f (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report

# antennas
# The kit's technology LEF states no antenna rules, so the check is kept as a guard and must find none.
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$antennas} { error "$antennas antenna violations after global route" }

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $ROUTE_ITERATIONS -verbose 1
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$antennas} { error "$antennas antenna violations after detailed route" }

# repair on the extracted wires
repair_routed $::env(PLATFORM_DIR)/rcx_patterns.rules $SETUP_MARGIN $HOLD_MARGIN
set report [open $build/route_timing.rpt a]
puts $report [format "detailed route, after repair: setup %.1f (slow), hold %.1f (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report

# markers
# The router leaves a few dozen end-of-line markers on M2 at the left edge of SDFHx1 flops, whose own M2
# shape starts 16 nm inside the cell. They are mended on the routed design before the check.
mend_route_markers
check_route_markers $build/route_drc.rpt
set file [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set report [open $build/route_timing.rpt a]
puts $report "detailed route: $markers markers of the router's checker"
close $report
if {$markers} { error "$markers markers after detailed routing, see $build/route_drc.rpt" }

# fill
# The rows' gaps take filler and decap cells once the wires stand, so that the router keeps the
# free sites for its way into the pins.
filler_placement $FILL_CELLS
global_connect
check_placement
check_slvt_share $SLVT_SHARE_MAX

save_stage $to
