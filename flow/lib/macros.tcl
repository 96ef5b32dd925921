# Macro queries and placement

# instances of one master, in the dictionary order of their names (u_pair2 before u_pair10)
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "no instance of $master"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_width {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Places the macro's lower left corner at x y (um), rounded down to the row and site grid of the core,
# and fixes it there.
proc put_macro {inst x y orient} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [ord::dbu_to_microns [$core xMin]]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step_x [ord::dbu_to_microns [$site getWidth]]
    set step_y [ord::dbu_to_microns [$site getHeight]]
    set x [expr {$x0 + floor(($x - $x0) / $step_x + 1e-6) * $step_x}]
    set y [expr {$y0 + floor(($y - $y0) / $step_y + 1e-6) * $step_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
