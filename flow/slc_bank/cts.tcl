# slc_bank clock tree: one tree for registers and SRAMs, then timing repair at the slow and fast corners

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LAYOUT_HOOKS)

set corners {slow fast}
load_corner_stage 3_place $corners
read_constraints $::env(SDC_FILE)
skip_noise_repair
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# tree
# The SRAMs' clock pins stay on the clock net and are balanced with the registers as plain sinks. Hung
# by hand on the register tree after it was built, the west SRAMs, which have no register within 100 um,
# arrived up to 200 ps after the registers (run bank-cts-1).
build_clock_tree $CLOCK_TREE_CELLS $CLOCK_MAX_SKEW $CLOCK_MAX_SLEW

# constraints behind the tree
# The port budgets now count from the registers' mean clock arrival (reference pin).
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

set report $build/cts_timing.rpt
set file [open $report w]
puts $file "before repair"
report_corner_slack $file $corners
close $file
write_failing_paths $build/cts_unrepaired.tsv

# repair
# scan_en is held by case analysis here, which keeps the repair off its tree (sign-off found 10 SE pins
# at 0.464 ns against 0.32 ns on bank-route-6). The case is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design_all_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_connect

# checks
check_placement
check_macros {R0 MY}
check_supplies
check_constraints $build/cts_checks.rpt
check_slvt_share $SLVT_SHARE_MAX

# reports
estimate_parasitics -placement
set file [open $report a]
puts $file "after repair"
report_corner_slack $file $corners
close $file
foreach corner $corners {
    report_clock_skew -corner $corner -digits 1 >> $report
    report_clock_latency -corner $corner -digits 1 >> $report
}
foreach pin [get_pins -hierarchical */u_macro/clk] {
    set file [open $report a]
    puts $file "SRAM clock [get_full_name $pin]"
    close $file
    report_arrival -scene slow -digits 1 $pin >> $report
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
write_failing_paths $build/cts_failing.tsv
report_design_area
report_cell_usage

save_stage 4_cts
