# slc_bank final layout: the routed database with its netlist, constraints and parasitics

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LAYOUT_HOOKS)

set corners {slow fast}
load_corner_stage 5_route $corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
write_sdc $build/6_final.sdc

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# reports
set report $build/final_timing.rpt
set file [open $report w]
puts $file "extracted"
report_corner_slack $file $corners
close $file
foreach corner $corners {
    report_clock_skew -corner $corner -digits 1 >> $report
    report_clock_latency -corner $corner -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
write_failing_paths $build/final_failing.tsv
check_slvt_share $SLVT_SHARE_MAX
report_design_area
report_cell_usage
