# Synthesis of one partition, driven by tools.mk

source $::env(FLOW_CONFIG)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, macros last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use [concat $DONT_USE_CELLS $SYNTH_DONT_USE_CELLS]
set_thread_count $::env(THREADS)

# registers
# Registers keep their names and are neither merged nor inverted, so that the sign-off RTL check and the
# equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules for the cell count, with logic optimized across their borders.
set_keep_hierarchy -all -across

# design and constraints
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# build
# A level's settings may raise the effort: the top's port paths miss at the default.
if {![info exists SYNTH_EFFORT]} {
    set SYNTH_EFFORT medium
}
synthesize -effort $SYNTH_EFFORT -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
