# slc_top ECO on the routed design: clock pads for the heads and for early port registers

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

# Port budgets count from the register nearest the mean on the extracted wires, as in sign-off.
read_constraints $::env(SDC_FILE)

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

# mean of early and late arrival of the rising clock, at the slow corner unless named
proc clock_arrival {pin {scene slow}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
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

# heads against the banks
# The clock tree stage pads each head to the banks on estimates, at the slow corner alone. Its pads are
# SLVT cells and the trunk to the banks is mostly wire, so from FF to SS the hub's registers slow down
# some 20 ps more than the banks' do. Padded at SS to within 15 ps short of the banks, the hub came
# 20 ps before them at SS and 42 ps at FF, and missed hold at the dn_ outputs in flat timing. Each head
# now gets the whole pads that bring its registers' mean nearest to the banks' on the average of both
# corners, measured on the extracted wires. A bank's registers take the clock at its pin's arrival
# plus the insertion delay of its view.
proc bank_insertion {libs slew} {
    set file [open [lsearch -inline -glob $libs *slc_bank*]]
    set text [read $file]
    close $file
    set delays {}
    foreach kind {min max} {
        set pattern [format {timing_type\s*:\s*"?%s_clock_tree_path"?\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]*)"\)} $kind]
        if {![regexp $pattern $text -> template values]} { error "no $kind clock tree path in the bank's view" }
        regexp [format {lu_table_template\s*\(%s\)\s*\{[^\}]*index_1\s*\("([^"]*)"\)} $template] $text -> index
        set index [split [string map {" " ""} $index] ,]
        set values [split [string map {" " ""} $values] ,]
        set delay [lindex $values end]
        for {set point 1} {$point < [llength $index]} {incr point} {
            set low [lindex $index $point-1]
            set high [lindex $index $point]
            if {$slew <= $high} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set delay [expr {[lindex $values $point-1] + $share * ([lindex $values $point] - [lindex $values $point-1])}]
                break
            }
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

proc head_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match clk_head_* [$inst getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set banks [get_cells -filter "ref_name == slc_bank" *]
set bank_slew [get_property [get_pins [get_full_name [lindex $banks 0]]/clk] slew_max_rise]
foreach scene {slow fast} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    set insertion [bank_insertion $libs $bank_slew]
    set side_arrivals(west,$scene) {}
    set side_arrivals(east,$scene) {}
    foreach bank $banks {
        set x [ord::dbu_to_microns [lindex [[$block findInst [get_full_name $bank]] getLocation] 0]]
        lappend side_arrivals([expr {$x < $middle ? "west" : "east"}],$scene) \
            [expr {[clock_arrival [get_full_name $bank]/clk $scene] + $insertion}]
    }
    foreach side {west east} {
        set times $side_arrivals($side,$scene)
        set bank_mean($side,$scene) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set bank_mean(both,$scene) [expr {($bank_mean(west,$scene) + $bank_mean(east,$scene)) / 2}]
}

# Registers are sampled, one in ten.
set register_head [dict create]
set samples [dict create]
set count 0
dict for {cell pin} $register_clock {
    set inst [$block findInst $cell]
    set head [head_of [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]]
    if {$head eq ""} continue
    dict set register_head $cell $head
    if {[incr count] % 10 == 0} { dict lappend samples $head $pin }
}

set port_base [port_arrivals]
set report [open $build/eco_clock.rpt w]
set head_shift [dict create]
foreach head [lsort [dict keys $samples]] {
    set side [expr {[string match *west $head] ? "west" : ([string match *east $head] ? "east" : "both")}]
    set gaps {}
    set delays {}
    set feed [get_nets -of_objects [get_pins $head/A]]
    set pad [get_full_name [get_cells -of_objects [get_pins -of_objects $feed -filter "direction == output"]]]
    foreach scene {slow fast} {
        set sum 0.0
        foreach pin [dict get $samples $head] { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
        set mean [expr {$sum / [llength [dict get $samples $head]]}]
        lappend gaps [expr {$bank_mean($side,$scene) - $mean}]
        if {[string match clk_pad_* $pad]} {
            lappend delays [expr {[clock_arrival $head/A $scene] - [clock_arrival $pad/A $scene]}]
        } else {
            lappend delays $CLOCK_PAD_DELAY
        }
        puts $report [format "%-20s %-4s registers %7.1f  banks %7.1f ps" $head $scene $mean \
            $bank_mean($side,$scene)]
    }
    set gap [expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2}]
    set delay [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
    set pads [expr {max(0, int(round($gap / $delay)))}]
    set location [lmap value [lrange [[$block findInst $head] getLocation] 0 1] { ord::dbu_to_microns $value }]
    for {set index 0} {$index < $pads} {incr index} {
        set feed [get_full_name [get_nets -of_objects [get_pins $head/A]]]
        unset_dont_touch [list $head $feed]
        insert_buffer -load_pins [list $head/A] -buffer_cell $CLOCK_PAD_CELL -location $location \
            -buffer_name clk_pad_head
        set_dont_touch [list $head $feed]
    }
    dict set head_shift $head [expr {$pads * [lindex $delays 0]}]
    puts $report [format "%-20s gap %.1f ps on the mean of both corners, pads of %.1f ps: %d" \
        $head $gap $delay $pads]
}

# pads
# A register more than the tolerance ahead of the mean gets pads in front of its clock pin, enough to
# bring it within the tolerance. A pad at its own pin moves no other register. The arrivals count the
# head pads above at their slow corner delay.
set tolerance 30.0
set arrivals [dict map {cell arrival} $port_base {
    if {[dict exists $register_head $cell]} {
        expr {$arrival + [dict get $head_shift [dict get $register_head $cell]]}
    } else {
        set arrival
    }
}]
set mean [mean_of $arrivals]
puts $report [format "port registers %d, mean clock arrival %.1f ps at the slow corner (extracted, head pads counted)" \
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
    if {[string match clk_pad_port* [$inst getName]] || [string match clk_pad_head* [$inst getName]]} {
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

# timing behind the pads
# A pad delays the capture clock of its register, so a short path into it can lose hold at the fast
# corner, and a head pad moves paths between a head's registers and the others. Such paths are mended
# on the extracted wires, as after routing.
extract_both $build/5_eco_padded.spef
read_constraints $::env(SDC_FILE)
if {[worst_slack -min -corner fast] < $HOLD_MARGIN || [worst_slack -max -corner slow] < 0} {
    puts $report [format "behind the pads setup %.1f ps (slow), hold %.1f ps (fast), mended" \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    repair_routed $rules $SETUP_MARGIN $HOLD_MARGIN
    mend_route_markers
    check_route_markers $build/eco_drc.rpt
    set file [open $build/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$markers} { error "$markers markers after the hold repair, see $build/eco_drc.rpt" }
}

# registers that repair leaves short
# Input paths count from the mean clock arrival, so a register early in the hub's tree that ends a
# long AW check keeps its setup miss through repair (up_awlen to u_upstream/wseq_alloc_q, -3.9 ps at
# SS on top-route-18). A register short of the margin below gets the pads that bring it there, as
# long as the paths that it starts keep the margin after the pads. Where they have less room, the
# pads split the two slacks evenly (u_accept/mq_pred_left, -23.8 ps in and 51.0 ps out on
# top-route-19).
set skew_margin 10.0
set skewed {}
extract_both $build/5_eco_repaired.spef
read_constraints $::env(SDC_FILE)
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $skew_margin -group_path_count 100 \
                  -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {![dict exists $register_clock $cell]} continue
    set slack [get_property $path slack]
    set launch_slack 1e9
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        set launch_slack [expr {min($launch_slack, [get_property $pin slack_max])}]
    }
    set pads [expr {int(ceil(($skew_margin - $slack) / $CLOCK_PAD_DELAY))}]
    set room [expr {int(floor(($launch_slack - $skew_margin) / (1.05 * $CLOCK_PAD_DELAY)))}]
    if {$pads > $room} {
        set pads [expr {int(round(($launch_slack - $slack) / (2.1 * $CLOCK_PAD_DELAY)))}]
    }
    if {$pads < 1 || $launch_slack - 1.05 * $pads * $CLOCK_PAD_DELAY < 0} continue
    lappend skewed $cell $pads
    puts $report [format "%-60s setup %6.1f ps, paths it starts %6.1f ps: %d pads" $cell $slack \
        $launch_slack $pads]
}
if {[llength $skewed]} {
    open_routed_edits
    foreach {cell pads} $skewed {
        set pin [dict get $register_clock $cell]
        set location [lmap value [lrange [[$block findInst $cell] getLocation] 0 1] { ord::dbu_to_microns $value }]
        for {set pad 0} {$pad < $pads} {incr pad} {
            unset_dont_touch [list [get_full_name [get_nets -of_objects [get_pins $pin]]]]
            insert_buffer -load_pins [list $pin] -buffer_cell $CLOCK_PAD_CELL -location $location \
                -buffer_name clk_pad_skew
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clk_pad_skew* [$inst getName]]} {
            set_dont_touch [list [$inst getName] [[[$inst findITerm Y] getNet] getName]]
        }
    }
    set result [route_edits [list -droute_end_iter $ROUTE_ITERATIONS] [list -ext_model_file $rules]]
    global_route -end_incremental
    puts $report "routed skew pads: $result"
    extract_both $build/5_eco_skewed.spef
    read_constraints $::env(SDC_FILE)
    if {[worst_slack -min -corner fast] < $HOLD_MARGIN || [worst_slack -max -corner slow] < 0} {
        # Setup is mended here only where it misses, since a margin would spend SLVT cells all over
        # the hub.
        puts $report [format "behind the skew pads setup %.1f ps (slow), hold %.1f ps (fast), mended" \
            [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
        repair_routed $rules 0.0 $HOLD_MARGIN
    }
    mend_route_markers
    check_route_markers $build/eco_drc.rpt
    set file [open $build/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$markers} { error "$markers markers after the skew pads, see $build/eco_drc.rpt" }
}

# delay cells on output paths
# Repair takes delay cells as buffers where it sees slack. Output budgets count from the mean over the
# hub's port registers here and in sign-off, but from the mean over the banks' registers too in the
# flat timing of the whole hierarchy, up to 90 ps earlier at SS. A delay cell on a path to an output
# (up_rdata[179] on top-route-19, 107 ps, -23.4 ps flat at SS) becomes a buffer of its Vt.
set swaps {}
foreach inst [get_fanin -to [all_outputs] -flat -only_cells] {
    set master [get_property $inst ref_name]
    if {![regexp {^HB(\d)xp67_(ASAP7_75t_\w+)$} $master -> drive flavor]} continue
    lappend swaps [get_full_name $inst] $master BUFx[expr {max(2, $drive)}]_$flavor
}
if {[llength $swaps]} {
    open_routed_edits
    foreach {inst from to} $swaps {
        replace_cell $inst $to
        puts $report [format "%-60s %s -> %s" $inst $from $to]
    }
    set result [route_edits [list -droute_end_iter $ROUTE_ITERATIONS] [list -ext_model_file $rules]]
    global_route -end_incremental
    puts $report "routed buffer swaps: $result"
    extract_both $build/5_eco_swapped.spef
    read_constraints $::env(SDC_FILE)
    if {[worst_slack -min -corner fast] < $HOLD_MARGIN || [worst_slack -max -corner slow] < 0} {
        puts $report [format "behind the swaps setup %.1f ps (slow), hold %.1f ps (fast), mended" \
            [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
        repair_routed $rules 0.0 $HOLD_MARGIN
    }
    mend_route_markers
    check_route_markers $build/eco_drc.rpt
    set file [open $build/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    if {$markers} { error "$markers markers after the buffer swaps, see $build/eco_drc.rpt" }
}

# The fill goes back into the gaps that the pads opened.
filler_placement $FILL_CELLS
global_connect
check_placement
check_supplies
check_slvt_share $SLVT_SHARE_MAX

# result
extract_both $build/5_eco_after.spef
read_constraints $::env(SDC_FILE)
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
foreach head [lsort [dict keys $samples]] {
    set side [expr {[string match *west $head] ? "west" : ([string match *east $head] ? "east" : "both")}]
    foreach scene {slow fast} {
        set sum 0.0
        foreach pin [dict get $samples $head] { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
        puts $report [format "%-20s %-4s registers now %7.1f  banks %7.1f ps" $head $scene \
            [expr {$sum / [llength [dict get $samples $head]]}] $bank_mean($side,$scene)]
    }
}
foreach corner {slow fast} {
    puts $report [format "%-5s setup worst %8.1f   hold worst %8.1f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
if {[worst_slack -min -corner fast] < 0} { error "the pads break hold, see $build/eco_clock.rpt" }

save_stage 5_eco
