# slc_top final: the routed database, its netlist, extracted parasitics and timing at both corners

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/corner_checks.tcl

load_corner_stage 5_eco {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# checks
check_placement
check_macros {R0 MX MY R180}
check_supplies
check_corner_constraints $build/final_checks.rpt
check_slvt_share $SLVT_SHARE_MAX

# files
# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v

# parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}
read_constraints $::env(SDC_FILE)

# reports
set report [open $build/final_timing.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-5s setup worst %8.1f total %12.1f   hold worst %8.1f total %10.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
foreach corner {slow fast} {
    report_clock_latency -scene $corner -digits 1 >> $build/final_timing.rpt
    report_clock_skew -scene $corner -digits 1 >> $build/final_timing.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    >> $build/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/final_timing.rpt
report_design_area
