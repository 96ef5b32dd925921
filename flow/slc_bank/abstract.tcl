# slc_bank abstract, netlist, constraints and parasitics for the top

source $::env(FLOW_LIB)/setup.tcl
source $::env(LAYOUT_HOOKS)

load_stage $::env(VIEWS_STAGE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set views $::env(VIEWS_DIR)

# The top reaches the pins on M5 from the south edge, so the strip along the edge keeps its own shapes.
# The clock port is marked as such for the top's tree.
[[ord::get_db_block] findBTerm clk] setSigType CLOCK
write_block_abstract $views/slc_bank.lef 1.0
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/slc_bank.v
write_sdc $views/slc_bank.sdc

# parasitics
# After the tree the wires are estimated from the placement; the final set is the extracted SPEF.
if {$::env(VIEWS_STAGE) eq "6_final"} {
    file copy -force $build/6_final.spef $views/slc_bank.spef
} else {
    estimate_parasitics -placement -spef_file $views/slc_bank.spef
}
