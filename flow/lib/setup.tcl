# Shared set-up of the layout stages

source $::env(FLOW_CONFIG)
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# kit views
proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    set_dont_use $::DONT_USE_CELLS
}

proc set_wire_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# stages
proc load_stage {name} {
    read_views
    read_db $::build/$name.odb
    set_wire_parasitics
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# constraints
# While the SDC is read, every object query must match something, so that a constraint on a renamed or
# lost port stops the flow instead of passing as a warning.
proc read_constraints {sdc} {
    set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach getter $getters {
        rename ::$getter ::loose_$getter
        proc ::$getter {args} [string map [list GETTER $getter] {
            set found [::loose_GETTER {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: GETTER $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach getter $getters {
        rename ::$getter {}
        rename ::loose_$getter ::$getter
    }
    if {$failed} {
        error "$sdc: $message"
    }
}
