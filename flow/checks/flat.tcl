# Flat timing of slc_top with each bank's netlist and parasitics, at one corner in one mode

# netlists
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_BANK_NETLIST)
link_design slc_top

# parasitics
set banks [get_cells -filter "ref_name == slc_bank" *]
if {![llength $banks]} {
    error "no instance of slc_bank in $::env(CHECK_TOP_NETLIST)"
}
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(CHECK_BANK_SPEF)
}
read_spef $::env(CHECK_TOP_SPEF)

# constraints
# The parasitics are read first, because the SDC takes its port budgets from the mean clock arrival
# at the registers once the tree is built.
set ::clock_tree_built [expr {$::env(CHECK_CLOCK) eq "propagated"}]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The top's SDC names no SRAM, so the bank's 10% derate of their typical-only views is repeated here.
set srams [get_lib_cells [lmap macro $::env(CHECK_SRAMS) {string cat */ $macro}]]
if {[llength $srams] != [llength $::env(CHECK_SRAMS)]} {
    error "the SRAM views are not all read: [lmap cell $srams {get_name $cell}]"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# slack
set figures [open $::env(CHECK_FIGURES) w]
puts $figures "corner $::env(CHECK_CORNER)"
puts $figures "mode $::env(CHECK_MODE)"
puts $figures "clock $::env(CHECK_CLOCK)"
puts $figures "banks [llength $banks]"
puts $figures [format "setup_worst_ps %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_worst_ps %.1f" [worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]

# annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {(\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in: $annotation"
}
puts $figures "nets [llength [get_nets -hierarchical *]]"
puts $figures "unannotated_drivers $unannotated"

# clock arrival at every register and macro clock pin
# The arrival is taken midway between early and late, so that the derates do not count as skew. Clock
# gates are no sinks of the tree and are not in all_registers.
set bank_names [lmap bank $banks {get_full_name $bank}]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        incr unclocked
        continue
    }
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set group [lindex [split $name /] 0]
    if {$group ni $bank_names} {
        set group slc_top
    }
    if {[get_property $cell ref_name] in $::env(CHECK_SRAMS)} {
        append group /sram
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {![info exists earliest($group)] || $arrival < [lindex $earliest($group) 0]} {
        set earliest($group) [list $arrival $name]
    }
    if {![info exists latest($group)] || $arrival > [lindex $latest($group) 0]} {
        set latest($group) [list $arrival $name]
    }
    incr sinks($group)
}
puts $figures "unclocked_sinks $unclocked"
foreach group [lsort [array names sinks]] {
    lassign $earliest($group) first first_pin
    lassign $latest($group) last last_pin
    puts $figures [format "sinks %s %d %.1f %s %.1f %s" $group $sinks($group) $first $first_pin $last $last_pin]
}
close $figures

# reports
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
