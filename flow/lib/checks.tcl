# Checks that stop a layout stage

# constraints
# check_setup prints nothing for a clean design. Every line it prints names a gap: an unconstrained
# endpoint, a port without delay, an unclocked register, a loop or a clock gate without a check.
proc check_constraints {report} {
    check_setup -verbose > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    # STA-3792 says that a block's timing model can't see two of its inputs meet at one gate inside
    # it. It is no gap in the constraints, and the flat timing check times those gates.
    set text [string trim [join [lsearch -all -inline -not [split $text "\n"] {*STA-3792*}] "\n"]]
    if {$text ne ""} {
        puts $text
        error "constraints leave gaps, see $report"
    }
    report_checks -unconstrained -format end -group_path_count 5 >> $report
}

# macros
proc check_macros {allowed_orients} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set site [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$xl % $grid || $yl % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {($xl - [$core xMin]) % $step_x || ($yl - [$core yMin]) % $step_y} {
            lappend faults "$name is off the site and row grid of the core"
        }
        if {[$inst getOrient] ni $allowed_orients} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach {other oxl oyl oxh oyh} $boxes {
            if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $xl $yl $xh $yh
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] macro placement faults"
    }
}

# supplies
# Every supply pin of every instance must sit on a supply net, and each supply net must be one
# connected grid with pins at the block's edge.
proc check_supplies {{stage ""}} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        puts [join [lrange $loose 0 19] \n]
        error "[llength $loose] supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}

# threshold flavours
# Repairs swap flavours freely, so every stage holds the SLVT share of the logic cells (taps, fill and
# decaps aside) to the plan's bound.
proc check_slvt_share {limit} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "cells: %d logic cells, %d SLVT (%.1f%%)" $cells $slvt $share]
    if {$share > $limit} {
        error [format "SLVT share %.1f%% is over %s%%" $share $limit]
    }
    return $share
}
