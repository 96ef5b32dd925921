# Static IR drop of one level's supply nets, fed at its real supply points

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# The platform gives M8 and M9 no resistance, which stops grid analysis (values of the extraction rules).
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# power
set activity $::env(CHECK_ACTIVITY)
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# Macros draw the power of the estimate, in place of what their Liberty gives.
set given [dict create]
foreach {master milliwatts} $::env(CHECK_MACRO_POWER) {
    dict set given $master [expr {$milliwatts / 1000.0}]
}

# A hardened block draws what its own sign-off run gave, since sign-off takes that figure for it. The
# bank's own estimate (its macros at the specification's figures) came out at half of it.
foreach {master path} $::env(CHECK_BLOCK_POWER) {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^power_w (\S+)$} $text -> estimate]} {
        error "$path gives no power_w"
    }
    set report build/signoff/$master/report.json
    if {![file exists $report]} {
        error "$master has no sign-off run ($report), whose power the top must take"
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> milliwatts]} {
        error "$report gives no power_mw"
    }
    puts [format "%s: %.1f mW from its sign-off run, %.1f mW by its own estimate" $master $milliwatts \
        [expr {$estimate * 1000}]]
    dict set given $master [expr {$milliwatts / 1000.0}]
}

set scene [lindex [sta::scenes] 0]
set cell_power [lindex [sta::design_power $scene] 3]
set macro_power 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $given $master]} {
        if {[[$inst getMaster] isBlock]} {
            error "no power is given for $master ($name)"
        }
        continue
    }
    set cell_power [expr {$cell_power - [lindex [sta::instance_power [get_cells $name] $scene] 3]}]
    set macro_power [expr {$macro_power + [dict get $given $master]}]
    set_pdnsim_inst_power -inst $name -power [dict get $given $master]
}

set out $::env(CHECK_OUT)
set supply $::env(CHECK_SUPPLY)
set figures [open $out/figures.txt w]
puts $figures "level [$block getName]"
puts $figures "activity $activity"
puts $figures "supply_v $supply"
puts $figures [format "cell_power_w %.6g" $cell_power]
puts $figures [format "macro_power_w %.6g" $macro_power]
puts $figures [format "power_w %.6g" [expr {$cell_power + $macro_power}]]

# feed points
# A level fed from its parent gets a point wherever a strap of the parent crosses one of its supply
# pins. One set of points is made for each placement of the level (the first VDD strap's x in the
# level's frame), and the worst drop of all counts.
proc feed_points {net volts offset file} {
    lassign $::env(CHECK_FEED) layer pitch ground_shift size
    if {$net eq "VSS"} {
        set offset [expr {$offset + $ground_shift}]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $file w]
    set count 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set low [expr {[$box xMin] / double($dbu)}]
                set high [expr {[$box xMax] / double($dbu)}]
                for {set x $offset} {$x <= $high} {set x [expr {$x + $pitch}]} {
                    if {$x >= $low} {
                        puts $stream [format "%.3f, %.3f, %g, %g" $x $y $size $volts]
                        incr count
                    }
                }
            }
        }
    }
    close $stream
    if {!$count} {
        error "no $layer pin of $net to feed"
    }
    return $count
}

# drop
foreach {net volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    if {[info exists ::env(CHECK_SOURCES)]} {
        set runs [list bumps $::env(CHECK_SOURCES)/$net.vsrc]
    } else {
        set runs {}
        foreach offset $::env(CHECK_FEED_OFFSETS) {
            set file $out/$net.$offset.vsrc
            feed_points $net $volts $offset $file
            lappend runs $offset $file
        }
    }
    foreach {run sources} $runs {
        set voltages $out/$net.$run.csv
        analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -error_file $out/$net.$run.errors
        set file [open $sources]
        set points [llength [split [string trim [read $file]] \n]]
        close $file
        puts $figures "run $net $volts $run $points [file tail $voltages]"
    }
}
close $figures
