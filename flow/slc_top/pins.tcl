# slc_top pins: the upstream port and rst_n on the hub's north edge, the memory port and scan on its south edge

# Both fields lie within the middle third of the strip and take the hub's whole width, less a micron on
# each side to keep their wires off the banks. clk is placed on its own before.
proc place_top_pins {hub_left hub_right} {
    global IO_PLACER_H IO_PLACER_V
    set block [ord::get_db_block]
    set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
    set pin_left [expr {max($hub_left + 1.0, $die_width / 3.0)}]
    set pin_right [expr {min($hub_right - 1.0, 2.0 * $die_width / 3.0)}]
    set north_pins {}
    set south_pins {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND} || $name eq "clk"} continue
        if {[string match up_* $name] || $name eq "rst_n"} {
            lappend north_pins $name
        } elseif {[string match dn_* $name] || [string match scan_* $name]} {
            lappend south_pins $name
        } else {
            error "port $name has no side"
        }
    }
    set_io_pin_constraint -pin_names $north_pins -region top:$pin_left-$pin_right
    set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_left-$pin_right
    place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -exclude left:* -exclude right:*
}
