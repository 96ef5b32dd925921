# slc_top clock tree: a trunk from the north pin through the spine centre to both junctions, trees below it

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/corner_checks.tcl
source $::env(LAYOUT_HOOKS)

load_corner_stage 3_place {slow fast}
read_constraints $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# places
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
set spine_bottom 0.0
set spine_top $die_height
foreach inst $banks {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $die_height / 2} {
        set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set root_x [expr {$die_width / 2}]
set root_y [expr {($spine_bottom + $spine_top) / 2}]

# A junction lies midway across the channel between the outer and inner bank columns of its side.
foreach side {west east} {
    set edges {}
    foreach inst $banks {
        set box [$inst getBBox]
        set low [ord::dbu_to_microns [$box xMin]]
        set high [ord::dbu_to_microns [$box xMax]]
        if {($side eq "west") == ($high < $root_x)} { lappend edges $low $high }
    }
    set edges [lsort -real -unique $edges]
    if {[llength $edges] != 4} { error "the $side banks stand in [expr {[llength $edges] / 2}] columns" }
    set junction_x($side) [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]
}
puts [format "clock: root at %.1f %.1f, junctions at %.1f and %.1f" \
    $root_x $root_y $junction_x(west) $junction_x(east)]

# clock gates
# A gate drives the registers of one enable, up to some 290 of them spread over the hub, and the tree
# builder puts such a gate high in the tree, where its clock comes some 350 ps before its registers' and
# its enable loses that much time. Each gate is copied once for every cluster of its registers, so that
# each copy can stand at the foot of the tree beside its own registers.
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set clusters [expr {int(ceil([llength $loads] / double($CLOCK_GATE_FANOUT)))}]
    if {$clusters < 2} continue

    # clusters: columns along x, each cut into equal runs along y
    set columns [expr {int(ceil(sqrt($clusters)))}]
    set placed [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list $x $y $iterm
    }]
    set placed [lsort -integer -index 0 $placed]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsort -integer -index 1 \
            [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        set runs [expr {int(ceil([llength $members] / double($CLOCK_GATE_FANOUT)))}]
        if {!$runs} continue
        set per_run [expr {int(ceil([llength $members] / double($runs)))}]
        for {set run 0} {$run < $runs} {incr run} {
            lappend groups [lrange $members [expr {$run * $per_run}] [expr {($run + 1) * $per_run - 1}]]
        }
    }

    # The first cluster stays on the gate itself.
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy[incr copies]"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block "[$copy getName]_gclk"]
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
}
puts "clock: $copies clock gate copies"

# sinks by group
# Each spine stage is a hierarchy of its own (g_spine[0], g_spine[1]); its side is where its registers stand.
set clock_net [$block findNet clk]
set sinks [dict create hub {} spine0 {} spine1 {}]
set bank_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend bank_pins $iterm
    } elseif {[regexp {^g_spine\\\[([01])\\\]\.} [$inst getName] -> index]} {
        dict lappend sinks spine$index $iterm
    } else {
        dict lappend sinks hub $iterm
    }
}
foreach index {0 1} {
    set sum 0.0
    foreach iterm [dict get $sinks spine$index] {
        set sum [expr {$sum + [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]}]
    }
    set side [expr {$sum / [llength [dict get $sinks spine$index]] < $root_x ? "west" : "east"}]
    dict set sinks spine_$side [dict get $sinks spine$index]
    dict unset sinks spine$index
}
puts "clock: [llength $bank_pins] bank pins, [join [lmap {group pins} $sinks {format "%d %s" [llength $pins] $group}] {, }] sinks"

# trunk
# The trunk is placed and wired here and kept as it is, so that both branches stay equal. Each buffer
# drives a net of its own, named after it with _net, since a Verilog netlist can't give a cell and a
# wire one name.
set trunk_cells {}
proc trunk_buffer {name x y input} {
    global block db vdd vss trunk_cells CLOCK_TRUNK_CELL
    set inst [odb::dbInst_create $block [$db findMaster $CLOCK_TRUNK_CELL] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    lappend trunk_cells $inst
    return $output
}

foreach iterm [$clock_net getITerms] { $iterm disconnect }

# pin to root, down the hub column
set pin_y [expr {$die_height - 2.0}]
set steps [expr {int(ceil(($pin_y - $root_y) / $CLOCK_TRUNK_STEP))}]
set net $clock_net
for {set step 0} {$step < $steps} {incr step} {
    set net [trunk_buffer clk_trunk_$step $root_x [expr {$pin_y - $step * ($pin_y - $root_y) / $steps}] $net]
}
set root_net [trunk_buffer clk_root $root_x $root_y $net]

# root to the junctions, the same number of equal steps on each side
set reach [expr {max($root_x - $junction_x(west), $junction_x(east) - $root_x)}]
set steps [expr {int(ceil($reach / $CLOCK_TRUNK_STEP))}]
foreach side {west east} {
    set net $root_net
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$root_x + $step * ($junction_x($side) - $root_x) / $steps}]
        set net [trunk_buffer clk_${side}_$step $x $root_y $net]
    }
    set junction_net($side) [trunk_buffer clk_junction_$side $junction_x($side) $root_y $net]
}

# Each bank's clock pin gets a buffer of its own beside it, on its junction's net.
foreach iterm $bank_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set side [expr {$x < $root_x ? "west" : "east"}]
    set y [expr {$y < $root_y ? $y + 1.0 : $y - 1.5}]
    set net [trunk_buffer clk_[$inst getName] $x $y $junction_net($side)]
    $iterm connect $net
}

# Hub and spine registers hang below a head buffer each: the hub's at the root, each spine stage's at
# its junction. Padding goes in behind the head once the trees stand.
set head_net(hub) [trunk_buffer clk_head_hub [expr {$root_x + 2.0}] $root_y $root_net]
foreach side {west east} {
    set head_net(spine_$side) [trunk_buffer clk_head_spine_$side $junction_x($side) [expr {$root_y + 2.0}] \
        $junction_net($side)]
}
foreach group {hub spine_west spine_east} {
    foreach iterm [dict get $sinks $group] { $iterm connect $head_net($group) }
}

detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
estimate_parasitics -placement

# trees
# The trunk's nets are left out, so that the tree builder grows a tree below each head, gated branches
# included, and balances it.
set heads [lmap group {hub spine_west spine_east} {$head_net($group) getName}]
set trunk_nets [list [$clock_net getName]]
foreach inst $trunk_cells {
    set name [[[$inst findITerm Y] getNet] getName]
    if {$name ni $heads} { lappend trunk_nets $name }
}
set_cts_config -skip_nets $trunk_nets
build_clock_tree $CLOCK_TREE_CELLS $CLOCK_MAX_SKEW $CLOCK_MAX_SLEW
estimate_parasitics -placement

# padding
# Hub and spine registers must see the clock when the banks' registers do: at a bank pin's arrival plus
# the bank's own insertion delay. The bank's Liberty view gives that delay as the early and late clock
# tree paths of its clock pin, tables over the pin's slew, and the mean of the two is taken at the slew
# that the pin sees.
# Targets and pads are measured on estimates from the extraction rules. The platform's wire values
# price the trunk from the root to the junctions some 55 ps slower than it routes, but the hub's head
# at the root hardly at all, so the hub was padded to banks that came 60 ps earlier after routing and
# stood 40 ps behind them (top-route-17). The rules came within 12 ps of the extracted trunk.
estimate_from_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
proc bank_insertion {slew} {
    set lib [lsearch -inline -glob $::env(SLOW_LIBS) *slc_bank*]
    set file [open $lib]
    set text [read $file]
    close $file
    set delays {}
    foreach kind {min max} {
        set pattern [format {timing_type\s*:\s*"?%s_clock_tree_path"?\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]*)"\)} $kind]
        if {![regexp $pattern $text -> template values]} { return 0.0 }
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

# mean of early and late arrival of the rising clock at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock at $pin"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

set first_bank [[lindex $bank_pins 0] getInst]
set insertion [bank_insertion [get_property [get_pins [$first_bank getName]/clk] slew_max_rise]]
set bank_arrival(west) {}
set bank_arrival(east) {}
foreach iterm $bank_pins {
    set inst [$iterm getInst]
    set side [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] < $root_x ? "west" : "east"}]
    lappend bank_arrival($side) [expr {[clock_arrival [$inst getName]/clk] + $insertion}]
}
set target(spine_west) [expr {[tcl::mathop::+ {*}$bank_arrival(west)] / [llength $bank_arrival(west)]}]
set target(spine_east) [expr {[tcl::mathop::+ {*}$bank_arrival(east)] / [llength $bank_arrival(east)]}]
set target(hub) [expr {($target(spine_west) + $target(spine_east)) / 2}]

# Registers are sampled, every one in the spine stages and one in ten in the hub.
set registers(hub) {}
set registers(spine_west) {}
set registers(spine_east) {}
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match g_spine* $name]} {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set side [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] < $root_x ? "west" : "east"}]
        lappend registers(spine_$side) $name
    } elseif {[incr count] % 10 == 0} {
        lappend registers(hub) $name
    }
}

# A group whose tree alone comes later than the banks sets the target for the others, so that hub and
# spine registers still meet each other.
foreach group {hub spine_west spine_east} {
    set mean($group) [mean_arrival $registers($group)]
}
set latest [tcl::mathfunc::max $mean(hub) $mean(spine_west) $mean(spine_east)]
foreach group {hub spine_west spine_east} {
    set target($group) [expr {max($target($group), $latest)}]
}

# Pad cells go in ahead of the head buffer, which keeps driving the tree, while the group's mean stays
# short of its target by over the tolerance, about half a pad. The tree below keeps its delay, so the
# mean moves with the arrival at one of the head's loads.
set report [open $build/cts_latency.rpt w]
puts $report [format "bank insertion delay (view) %.1f" $insertion]
foreach group {hub spine_west spine_east} {
    set loads [get_pins -of_objects [get_nets [$head_net($group) getName]] -filter "direction == input"]
    set probe [get_full_name [lindex $loads 0]]
    set head [get_full_name [lindex [get_cells -of_objects [get_pins -of_objects \
        [get_nets [$head_net($group) getName]] -filter "direction == output"]] 0]]
    set location [lmap value [lrange [[$block findInst $head] getLocation] 0 1] { ord::dbu_to_microns $value }]
    set before [clock_arrival $probe]
    set pads 0
    while {$target($group) - $mean($group) > $CLOCK_PAD_TOLERANCE} {
        if {[incr pads] > $CLOCK_PAD_MAX} { error "clock: $group needs over $CLOCK_PAD_MAX pads" }
        set feed [get_full_name [get_nets -of_objects [get_pins $head/A]]]
        unset_dont_touch [list $head $feed]
        insert_buffer -load_pins [list $head/A] -buffer_cell $CLOCK_PAD_CELL -location $location \
            -buffer_name clk_pad_$group
        set_dont_touch [list $feed]
        estimate_parasitics -placement
        set now [clock_arrival $probe]
        set mean($group) [expr {$mean($group) + $now - $before}]
        set before $now
    }
    puts $report [format "%-11s target %7.1f  mean %7.1f  pads %d" $group $target($group) $mean($group) $pads]
}

# leaves of the hub
# The tree builder can leave some of the hub's free leaves far ahead of its gated ones, which hold most
# of the registers and so set the mean arrival that the port budgets count from (at SS the hub's
# registers spread over 90 ps in top-route-14). Each leaf whose registers come more than
# CLOCK_LEAF_TOLERANCE ahead of the mean of all registers gets pads ahead of its driver.
set leaf_arrival [dict create]
set leaf_count [dict create]
set spine_leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr leaf_count $net
    if {![dict exists $leaf_arrival $net]} {
        dict set leaf_arrival $net [clock_arrival [get_full_name $pin]]
    }
    if {[string match g_spine* [get_full_name $pin]]} { dict set spine_leaves $net 1 }
}
proc leaf_mean {arrival count} {
    set sum 0.0
    set total 0
    dict for {net registers} $count {
        set sum [expr {$sum + $registers * [dict get $arrival $net]}]
        incr total $registers
    }
    expr {$sum / $total}
}
set all_mean [leaf_mean $leaf_arrival $leaf_count]
set padded_leaves 0
set leaf_pads 0
dict for {net arrival} $leaf_arrival {
    if {$all_mean - $arrival <= $CLOCK_LEAF_TOLERANCE || [dict exists $spine_leaves $net]} continue
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {[string match clk_* $inst]} continue
    set input [expr {[string match *ICG* [get_property [get_cells $inst] ref_name]] ? "$inst/CLK" : "$inst/A"}]
    set location [lmap value [lrange [[$block findInst $inst] getLocation] 0 1] { ord::dbu_to_microns $value }]
    set count [expr {int(ceil(($all_mean - $arrival - $CLOCK_LEAF_TOLERANCE / 2.0) / $CLOCK_PAD_DELAY))}]
    for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -load_pins [list $input] -buffer_cell $CLOCK_PAD_CELL -location $location \
            -buffer_name clk_pad_leaf
    }
    incr padded_leaves
    incr leaf_pads $count
}
estimate_parasitics -placement
dict for {net arrival} $leaf_arrival {
    set pin [lindex [get_pins -of_objects [get_nets $net] -filter "direction == input"] 0]
    dict set leaf_arrival $net [clock_arrival [get_full_name $pin]]
}
puts $report [format "hub leaves  mean of all %7.1f  padded %d leaves with %d pads  mean now %7.1f" \
    $all_mean $padded_leaves $leaf_pads [leaf_mean $leaf_arrival $leaf_count]]
close $report
set_wire_parasitics

foreach inst [$block getInsts] {
    if {[string match clk_pad_* [$inst getName]]} { lappend trunk_cells $inst }
}
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set_dont_touch [lmap inst $trunk_cells {[[$inst findITerm Y] getNet] getName}]

# constraints behind the tree
# Port delays now count from the registers' mean clock arrival, which the SDC finds once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# repair at both corners
# scan_en is held by case analysis here, which keeps the repair off its tree, and the clock gate copies
# hang more SE pins on it. The case is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design_all_ports
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_connect

# checks
check_placement
check_macros {R0 MX MY R180}
check_supplies
check_corner_constraints $build/cts_checks.rpt
check_slvt_share $SLVT_SHARE_MAX

# reports
estimate_parasitics -placement
set report [open $build/cts_timing.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-5s setup worst %8.1f total %12.1f   hold worst %8.1f total %10.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
foreach corner {slow fast} {
    report_clock_latency -scene $corner -digits 1 >> $build/cts_timing.rpt
    report_clock_skew -scene $corner -digits 1 >> $build/cts_timing.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $build/cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $build/cts_timing.rpt
report_design_area

save_stage 4_cts
