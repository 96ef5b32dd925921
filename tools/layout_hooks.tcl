# Layout tool commands that OpenROAD lacks, behind names that the flow scripts use

# repair that also buffers ports held by case analysis
proc repair_design_all_ports {} {
    repair_design -case_ports
}

# the failing paths as a table, for the run records
proc write_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}

# clock tree with limits on skew and on slew at the register pins
proc build_clock_tree {cells max_skew max_slew} {
    clock_tree_synthesis -buf_list $cells -root_buf [lindex $cells end] -max_skew $max_skew -max_slew $max_slew
}

# Repairs also buffer long nets against crosstalk (noise cures), which no sign-off limit asks for and
# which crowds the routes over the macros. The setting is kept in the database.
proc skip_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# block abstract: the shapes within the edge strip as drawn, every layer closed inside it
proc write_block_abstract {file edge} {
    write_abstract_lef -edge_detail $edge $file
}

# repair on extracted wires after detailed routing: each round reroutes what it changed, and a round
# that loses is taken back
proc repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap}
}

# markers of the router's own checker on the routed design, into a report
proc check_route_markers {report} {
    detailed_route -check_only -output_drc $report
}

# the markers that detailed routing leaves, mended on the routed design; returns how many are left
proc mend_route_markers {} {
    finish_route
}

# whether the design will route clean, judged on a global route of a copy without timing; 1 or 0
proc will_route {report} {
    check_routability -report_file $report
}

# Repairs keep a buffer at every port, which sign-off asks for, and may still size it. The setting is
# kept in the database.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Estimates from the kit's extraction rules, which price a long clock trunk as it will route. The
# flow's own wire values come back with the next set_wire_rc or set_layer_rc (setRC.tcl).
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}
