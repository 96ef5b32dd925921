# Hub scan chains: the top's own flops on scan_in[32..39] and scan_out[32..39]

# The hub's flops lie in a tall column and two low spine regions, so the order runs up and down bands
# of the given width from west to east. The reset synchronizer's first stage opens the first chain,
# because a chain must not end on it.
proc stitch_top_chains {first chains band max_length keep_first report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $band]

    # order
    set flops {}
    set head {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[$inst getName] eq $keep_first} {
            set head [list 0 0 [$inst getName] $inst]
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $band}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend flops [list $column $along [$inst getName] $inst]
    }
    if {$head eq ""} { error "scan: no flop $keep_first" }
    set flops [concat [list $head] [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]]
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "scan: $total flops give chains of $length, over $max_length"
    }

    # stitch
    set file [open $report w]
    puts $file "# chain length inverted first last"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port_index [expr {$first + $chain}]
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set in_port [net_of_port "scan_in\[$port_index\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$port_index\]"]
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

        # chain end: an inverter after an odd count of inverting flops, so scan_out shows scan_in unchanged
        set out_port [net_of_port "scan_out\[$port_index\]"]
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            remove_dead_tie $old
        }
        set odd [expr {[llength $members] % 2}]
        set cell [expr {$odd ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_end_$port_index"]
        set last [lindex $members end 3]
        $driver setLocation {*}[$last getLocation]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $net
        set end_net [odb::dbNet_create $block "scan_out\[$port_index\]_end"]
        $out_port connect $end_net
        [$driver findITerm Y] connect $end_net
        [$driver findITerm VDD] connect [$block findNet VDD]
        [$driver findITerm VSS] connect [$block findNet VSS]
        puts $file "$port_index [llength $members] $odd [lindex $members 0 2] [lindex $members end 2]"
    }
    close $file
    puts "scan: $total flops in $chains chains of at most $length"
}
