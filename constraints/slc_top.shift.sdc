# slc_top, scan shift mode (ps, fF)

set period 10000.0

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The tester holds scan_en high while it shifts, so every scan flop and bank takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8.0 [get_ports -filter "direction == output" up_*]
set_load 4.0 [get_ports -filter "direction == output" {dn_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester: a quarter of the period outside on every port
set inputs [get_ports -filter "direction == input" {up_* dn_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.25 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# rst_n is asynchronous and only the first stage of the reset synchronizer samples it. An input delay of
# zero makes its wire a timed path, which we bound to one period with no hold check, because the
# synchronizer settles at any arrival time.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
