# slc_top, function mode (ps, fF)

set period 938.0

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28.1 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The tester holds scan_en low in function mode, so every scan flop and bank takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8.0 [get_ports -filter "direction == output" up_*]
set_load 4.0 [get_ports -filter "direction == output" {dn_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# upstream port: NoC router across a channel
# The strap up_slice_id is timed with the port, like any other input.
set up_inputs [get_ports -filter "direction == input" up_*]
set up_outputs [get_ports -filter "direction == output" up_*]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $up_inputs
set_input_delay {*}$outside -min 0.0 $up_inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $up_outputs
set_output_delay {*}$outside -min 0.0 $up_outputs

# downstream port: abutted memory controller
set dn_inputs [get_ports -filter "direction == input" dn_*]
set dn_outputs [get_ports -filter "direction == output" dn_*]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $dn_inputs
set_input_delay {*}$outside -min 0.0 $dn_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $dn_outputs
set_output_delay {*}$outside -min 0.0 $dn_outputs

# The scan pins are static in function mode: the tester holds scan_in and does not sample scan_out. A
# tenth of the period outside keeps a bank chain's path across the strip timed with room to close.
set_input_delay {*}$outside -max [expr {0.10 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.10 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# rst_n is asynchronous and only the first stage of the reset synchronizer samples it. An input delay of
# zero makes its wire a timed path, which we bound to one period with no hold check, because the
# synchronizer settles at any arrival time.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
