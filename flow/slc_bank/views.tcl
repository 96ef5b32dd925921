# slc_bank timing model of one corner, for the top

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/corners.tcl

# The model is written in a session with its own corner alone. With several corners loaded, every
# model would get the slow corner's clock to output, which hides hold at the top.
set lib $::env(VIEWS_LIB)
regexp {slc_bank_(\w+)\.lib$} $lib -> tag
set corner [dict get {ss slow tt typical ff fast} $tag]
load_corner_stage $::env(VIEWS_STAGE) [list $corner]

# constraints without set_driving_cell
# A driving cell on the clock port would be counted into every arc of the model (25 ps on this kit).
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc $::env(VIEWS_DIR)/constraints_$tag.sdc
set file [open $sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $file $line
    }
}
close $file
set ::clock_tree_built 1
read_constraints $sdc

# parasitics
if {$::env(VIEWS_STAGE) eq "6_final"} {
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name slc_bank_$tag -cell_name slc_bank $lib
