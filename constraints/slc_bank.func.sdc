# slc_bank in functional mode (ps, fF)

# clock
set period 938
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays get 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# mode
# Scan shift is off in this mode, which holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# hub ports
# Every input is registered at the pins and every output leaves a register, with 65% and 55% of the
# period outside the bank. Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.55 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
