# Scan insertion by database edits: flop swap after the floorplan, stitching after a first placement

# ASAP7's only scan flops are SDFHx1 to x4. Like DFFHQN they give QN alone, so a swap keeps the function
# with SE low: DFFHQNxN becomes SDFHxN of the same threshold flavour, under the same name. Until the
# chains are stitched, SI reads the flop's own D, which keeps its function in both modes and its SI timed.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
            continue
        }
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect [dict get $nets D]
        incr swapped
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            error "[$inst getName] ([$master getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc net_of_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

# Chains follow a serpentine through bands of the core, south to north, and are cut into equal parts.
# Each SDFH inverts, so a chain of odd length ends in an inverter and one of even length in a buffer:
# scan_out then shows scan_in unchanged after as many shift cycles as the chain has flops.
proc stitch_scan_chains {chains in_bus out_bus band max_length report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $band]

    # order
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $along [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "scan: $total flops give chains of $length, over $max_length"
    }

    # stitch
    set file [open $report w]
    puts $file "# chain length inverted first last"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set in_port [net_of_port "$in_bus\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$in_bus\[$chain\]"]
            $in_port connect $net
        }
        foreach member $members {
            set flop [lindex $member 3]
            [$flop findITerm SI] disconnect
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
                [$flop findITerm QN] connect $net
            }
        }

        # chain end
        set out_port [net_of_port "$out_bus\[$chain\]"]
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            remove_dead_tie $old
        }
        set odd [expr {[llength $members] % 2}]
        set cell [expr {$odd ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_end_$chain"]
        set last [lindex $members end 3]
        $driver setLocation {*}[$last getLocation]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $net
        set end_net [odb::dbNet_create $block "$out_bus\[$chain\]_end"]
        $out_port connect $end_net
        [$driver findITerm Y] connect $end_net
        [$driver findITerm VDD] connect [$block findNet VDD]
        [$driver findITerm VSS] connect [$block findNet VSS]
        puts $file "$chain [llength $members] $odd [lindex $members 0 2] [lindex $members end 2]"
    }
    close $file
    puts "scan: $total flops in $chains chains of at most $length"
}

# a tie cell whose net no longer reaches anything goes with it
proc remove_dead_tie {net} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
