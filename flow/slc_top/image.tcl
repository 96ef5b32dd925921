# Pictures of the slc_top layout from its DEF, for the open tools

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The rails and the M8 and M9 mesh would cover every cell, so they stay out of the pictures.
set hidden {}
foreach layer {M1 M2 M8 M9 Pad} {
    lappend hidden -display_option [list [list Layers/$layer] false]
}

# the whole strip, then the west junction, where the bank pins meet the spine stage
save_image -width 2400 {*}$hidden $::env(IMAGE)
set block [ord::get_db_block]
set junction_x ""
foreach inst [$block getInsts] {
    if {[$inst getName] eq "u_bank2"} { set junction_x [ord::dbu_to_microns [[$inst getBBox] xMax]] }
}
set junction_y [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 2.0}]
set area [list [expr {$junction_x - 70}] [expr {$junction_y - 35}] [expr {$junction_x + 70}] [expr {$junction_y + 35}]]
save_image -area $area -width 2000 {*}$hidden $::env(IMAGE_JUNCTION)

# a small copy of the whole strip, for the README
if {[info exists ::env(IMAGE_SMALL)]} {
    save_image -width 800 {*}$hidden $::env(IMAGE_SMALL)
}
