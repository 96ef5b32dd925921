# Timing corners of the layout stages

# Each corner reads the cells' Liberty of its own name (SLOW_LIBS, TYPICAL_LIBS, FAST_LIBS) and the
# macros' one view. The corners must be named before the first Liberty file is read.
proc read_corner_views {{corners {slow fast}}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::DONT_USE_CELLS
}

proc load_corner_stage {name {corners {slow fast}}} {
    read_corner_views $corners
    read_db $::build/$name.odb
    set_wire_parasitics
}

# worst setup and hold slack and setup TNS of each corner, one line each
proc report_corner_slack {file corners} {
    foreach corner $corners {
        puts $file [format "%-8s setup %7.1f  tns %9.1f  hold %7.1f  hold tns %9.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
