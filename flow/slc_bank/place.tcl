# slc_bank placement: scan stitching, timing-driven global placement, repair and legalization

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LAYOUT_HOOKS)

load_stage 2_floorplan
read_constraints $::env(SDC_FILE)

# first placement, for the chain order
global_placement -density $PLACE_DENSITY
stitch_scan_chains $SCAN_CHAINS scan_in scan_out 10.0 $SCAN_CHAIN_MAX $build/scan_chains.txt

# port buffers
# buffer_ports leaves out scan_en, which case analysis holds in this mode, so it gets its own.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
insert_buffer -net scan_en -buffer_cell $PORT_BUFFER -buffer_name scan_en_port -net_name scan_en_buffered

# timing-driven placement
global_placement -timing_driven -skip_initial_place -density $PLACE_DENSITY
estimate_parasitics -placement

# repair
# scan_en is held by case analysis in this mode, so it is buffered only on request.
repair_design_all_ports
detailed_placement
estimate_parasitics -placement
write_failing_paths $build/place_unrepaired.tsv
set unrepaired [format "before timing repair: wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $unrepaired

# Without pin swaps the gates keep the connections of synthesis, which keeps the equivalence check short.
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect

# checks
check_placement
check_macros {R0 MY}
check_supplies
check_constraints $build/place_checks.rpt

# reports
estimate_parasitics -placement
set report $build/place_timing.rpt
set file [open $report w]
puts $file $unrepaired
close $file
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
write_failing_paths $build/place_failing.tsv
report_design_area

save_stage 3_place
write_verilog -remove_cells {TAPCELL*} $build/3_place.v
