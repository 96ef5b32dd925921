# slc_top ECO on the routed design: clock pads for port registers that the routed tree leaves early

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LAYOUT_HOOKS)
source $::env(EDIT_HOOKS)

load_corner_stage 5_route {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The session of routed edits opens ahead of the edits.
open_routed_edits

# extracted wires at both corners
proc extract_both {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_both $build/5_eco_before.spef

# port registers
# The port budgets count from the mean clock arrival at the registers on port paths. The tree is
# balanced on placement estimates, and after routing the spine stages' leaves come some 40 ps ahead of
# the hub's (top-route-15), so a spine register that ends a scan chain at scan_out can fall outside
# the port skew limit. Clock and scan_en are left out, because scan_en is held by case analysis, and so
# are the banks, whose registers stand behind their own trees.
set register_clock [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[[[$block findInst $cell] getMaster] isBlock]} continue
    dict set register_clock $cell [get_full_name $pin]
}
set port_registers [dict create]
set inputs [get_ports -filter "direction == input" *]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|scan_en)$}]
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $cell]} { dict set port_registers $cell 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $cell]} { dict set port_registers $cell 1 }
}

# mean of early and late arrival of the rising clock at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock at $pin"
    }
    expr {($early + $late) / 2}
}

proc port_arrivals {} {
    set arrivals [dict create]
    dict for {cell unused} $::port_registers {
        dict set arrivals $cell [clock_arrival [dict get $::register_clock $cell]]
    }
    return $arrivals
}

proc mean_of {arrivals} {
    expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

# pads
# A register more than the tolerance ahead of the mean gets pads in front of its clock pin, enough to
# bring it within the tolerance. A pad at its own pin moves no other register.
set tolerance 30.0
set arrivals [port_arrivals]
set mean [mean_of $arrivals]
set report [open $build/eco_clock.rpt w]
puts $report [format "port registers %d, mean clock arrival %.1f ps at the slow corner (extracted)" \
    [dict size $arrivals] $mean]
set padded {}
dict for {cell arrival} $arrivals {
    set early [expr {$mean - $arrival}]
    if {$early <= $tolerance} continue
    set pads [expr {int(ceil(($early - $tolerance) / $CLOCK_PAD_DELAY))}]
    set pin [dict get $register_clock $cell]
    set location [lmap value [lrange [[$block findInst $cell] getLocation] 0 1] { ord::dbu_to_microns $value }]
    for {set pad 0} {$pad < $pads} {incr pad} {
        unset_dont_touch [list [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        insert_buffer -load_pins [list $pin] -buffer_cell $CLOCK_PAD_CELL -location $location \
            -buffer_name clk_pad_port
    }
    lappend padded $cell $arrival $pads
}
foreach inst [$block getInsts] {
    if {[string match clk_pad_port* [$inst getName]]} {
        set_dont_touch [list [$inst getName] [[[$inst findITerm Y] getNet] getName]]
    }
}

# place, route and extract the edit
set result [route_edits [list -droute_end_iter $ROUTE_ITERATIONS] [list -ext_model_file $rules]]
global_route -end_incremental
puts $report "routed edit: $result"
mend_route_markers
check_route_markers $build/eco_drc.rpt
set file [open $build/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers} { error "$markers markers after the ECO route, see $build/eco_drc.rpt" }

# hold behind the pads
# A pad delays the capture clock of its register, so a short path into it can lose hold at the fast
# corner. Such paths are mended on the extracted wires, as after routing.
extract_both $build/5_eco_padded.spef
if {[worst_slack -min -corner fast] < $HOLD_MARGIN} {
    puts $report [format "hold behind the pads %.1f ps (fast), mended" [worst_slack -min -corner fast]]
    repair_routed $rules $SETUP_MARGIN $HOLD_MARGIN
    mend_route_markers
    check_route_markers $build/eco_drc.rpt
    set file [open $build/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$markers} { error "$markers markers after the hold repair, see $build/eco_drc.rpt" }
}

# The fill goes back into the gaps that the pads opened.
filler_placement $FILL_CELLS
global_connect
check_placement
check_supplies
check_slvt_share $SLVT_SHARE_MAX

# result
extract_both $build/5_eco_after.spef
set after [port_arrivals]
set mean_after [mean_of $after]
foreach {cell arrival pads} $padded {
    puts $report [format "%-60s %2d pads  %7.1f -> %7.1f ps  (mean %7.1f -> %7.1f)" $cell $pads \
        $arrival [dict get $after $cell] $mean $mean_after]
}
set worst_early 0.0
dict for {cell arrival} $after {
    set worst_early [expr {max($worst_early, $mean_after - $arrival)}]
}
puts $report [format "earliest port register now %.1f ps ahead of the mean" $worst_early]
foreach corner {slow fast} {
    puts $report [format "%-5s setup worst %8.1f   hold worst %8.1f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
if {[worst_slack -min -corner fast] < 0} { error "the pads break hold, see $build/eco_clock.rpt" }

save_stage 5_eco
