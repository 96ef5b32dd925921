# slc_top placement: hub scan chains, timing-driven global placement, repair and legalization

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(LAYOUT_HOOKS)

load_stage 2_floorplan
read_constraints $::env(SDC_FILE)

# Repairs would also buffer long nets against crosstalk, which no sign-off limit asks for and which fills
# the spine channel with repeaters. The setting stays in the database for the later stages.
skip_noise_repair

# Repairs took the port buffers off 18 ports whose logic is timing-critical (run top-route-6), and
# sign-off wants a buffer at every port.
keep_port_buffers

# first placement, for the chain order
global_placement -density $PLACE_DENSITY
set first_stage ""
foreach iterm [[[ord::get_db_block] findNet rst_n] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { set first_stage [[$iterm getInst] getName] }
}
stitch_top_chains $SCAN_FIRST_CHAIN $SCAN_CHAINS 10.0 $SCAN_CHAIN_MAX $first_stage $build/scan_chains.txt

# pins next to their logic
# The floorplan placed the pins before any cell stood. Placed again now, each port's pin comes near the
# logic it feeds within the hub's edge, which shortens the paths from the ports (run top-route-8).
set hub_left 0.0
set hub_right 1e9
set mid [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] < $mid} {
        set hub_left [expr {max($hub_left, [ord::dbu_to_microns [$box xMax]])}]
    } else {
        set hub_right [expr {min($hub_right, [ord::dbu_to_microns [$box xMin]])}]
    }
}
place_top_pins $hub_left $hub_right

# port buffers
# Port buffering leaves out scan_en, which case analysis holds in this mode. It gets a buffer of its
# own, and repair then builds its tree on the inner net.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
insert_buffer -net scan_en -buffer_cell $PORT_BUFFER -buffer_name scan_en_port -net_name scan_en_buffered

# timing-driven placement
global_placement -timing_driven -routability_driven -skip_initial_place -density $PLACE_DENSITY
estimate_parasitics -placement

# The hub and spine regions have done their work once the stages stand at the junctions. Repair puts new
# cells into their driver's region, and legalization would then drag repeaters across the strip.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# The partial blockages at the mouths go with them. OpenROAD's DEF reader refuses a blockage that is
# both soft and partial, and the later stages, pictures and sign-off read the DEF.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# repair
repair_design_all_ports
detailed_placement
estimate_parasitics -placement
set unrepaired [format "before timing repair: wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $unrepaired

# Without pin swaps the gates keep the connections of synthesis, which keeps the equivalence check short.
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect

# checks
check_placement
check_macros {R0 MX MY R180}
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
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format summary -digits 1 \
    > $build/place_paths.rpt
report_design_area

save_stage 3_place
write_verilog -remove_cells {TAPCELL*} $build/3_place.v
