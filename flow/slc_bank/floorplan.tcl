# slc_bank floorplan: outline, macros, pins, taps, power grid and scan flops

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/scan.tcl

# netlist
read_views
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_constraints $::env(SDC_FILE)
set_wire_parasitics

swap_scan_flops scan_en

# outline
# The height is that of the top level's bank rows. The width brings the scan netlist's cells, the
# macros and about 1% for taps to the utilization of the settings, unless DIE_WIDTH fixes it.
set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$DIE_HEIGHT - 2 * $CORE_MARGIN}]
set tap_share 0.01
set core_width [expr {($macro_area + $cell_area) * (1 + $tap_share) / ($CORE_UTILIZATION / 100.0) / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $CORE_MARGIN) / $DIE_WIDTH_STEP) * $DIE_WIDTH_STEP}]
if {[info exists DIE_WIDTH]} {
    set die_width $DIE_WIDTH
}
puts [format "floorplan: macros %.0f um2, cells %.0f um2, die %.3f x %.3f um" $macro_area $cell_area $die_width $DIE_HEIGHT]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $DIE_HEIGHT] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$DIE_HEIGHT - $CORE_MARGIN}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# macro rows
# The macros' pins are M4 squares, which the router reaches only on an M4 track. With rows of 0.27 um
# and tracks of 0.048 um that holds on every eighth row, so each macro goes down to the next such row.
proc pin_track_y {inst y} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [$grid getGridY]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set pin [[[$inst getMaster] findMTerm clk] getBBox]
    set offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y0 [[$block getCoreArea] yMin]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {$y0 + (([ord::microns_to_dbu $y] - $y0) / $row) * $row}]
    while {($y + $offset - $first) % $pitch} {
        set y [expr {$y - $row}]
    }
    return [ord::dbu_to_microns $y]
}

# data macros
# Sixteen macros stand in one row along the north edge, two to a pair. The first macro of a pair is
# mirrored (MY), so the pins of both face the channel between them, where the pair's logic sits. Pairs
# stand apart by their two halos, because macros back to back break the M4 spacing rule between their
# obstructions (run bank-route-2). The channels share what is left of the width.
set data [macros_of fakeram_256x128]
set data_width [macro_width [lindex $data 0]]
set data_height [macro_height [lindex $data 0]]
set pairs [expr {[llength $data] / 2}]
set pair_gap [expr {2 * $MACRO_HALO}]
set channel [expr {($core_right - $core_left - [llength $data] * $data_width - ($pairs - 1) * $pair_gap) / $pairs}]
set data_bottom [pin_track_y [lindex $data 0] [expr {$core_top - $data_height}]]
set pair_left {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$core_left + $pair * (2 * $data_width + $channel + $pair_gap)}]
    lappend pair_left $x
    put_macro [lindex $data [expr {2 * $pair}]] $x $data_bottom MY
    put_macro [lindex $data [expr {2 * $pair + 1}]] [expr {$x + $data_width + $channel}] $data_bottom R0
}
set data_bottom [ord::dbu_to_microns [[[lindex $data 0] getBBox] yMin]]

# tag macros
# Both tag macros face one channel at the east end of the southern band, next to the pins that feed
# their address. A gap below the data row keeps the mouths of the eastern data channels open.
set tags [macros_of fakeram7_64x256]
set tag_width [macro_width [lindex $tags 0]]
set tag_height [macro_height [lindex $tags 0]]
set tag_top [expr {$data_bottom - $MACRO_BAND_GAP}]
set tag_left [expr {$core_right - 2 * $tag_width - $channel}]
set tag_bottom [pin_track_y [lindex $tags 0] [expr {$tag_top - $tag_height}]]
put_macro [lindex $tags 0] $tag_left $tag_bottom MY
put_macro [lindex $tags 1] [expr {$core_right - $tag_width}] $tag_bottom R0

# check macros
# Each pair's check macro stands under the pair's first macro, mirrored so that its pins face the
# same channel. Those that would meet the tag macros move west, side by side.
set checks [macros_of fakeram7_256x32]
set check_width [macro_width [lindex $checks 0]]
set check_height [macro_height [lindex $checks 0]]
set check_bottom [pin_track_y [lindex $checks 0] [expr {$tag_top - $check_height}]]
set limit [expr {$tag_left - 2 * $MACRO_HALO}]
for {set pair [expr {[llength $checks] - 1}]} {$pair >= 0} {incr pair -1} {
    set x [expr {[lindex $pair_left $pair] + $data_width - $check_width}]
    set x [expr {min($x, $limit - $check_width)}]
    put_macro [lindex $checks $pair] $x $check_bottom MY
    set limit [expr {$x - 2 * $MACRO_HALO}]
}

check_macros {R0 MY}

# pins
# Every port sits at the east end of the south edge, where the hub's spine meets the bank.
set ports [lmap port [[ord::get_db_block] getBTerms] {$port getName}]
set pins_right [expr {$die_width - $CORE_MARGIN}]
set pins_left [expr {$pins_right - $PIN_SPAN}]
set_io_pin_constraint -pin_names $ports -region $PIN_EDGE:$pins_left-$pins_right
place_pins -hor_layers M4 -ver_layers $IO_PLACER_V

# taps
tapcell -distance $TAPCELL_DISTANCE \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# power grid
source $::env(FLOW_DIR)/pdn.tcl
pdngen

# supply pins in pieces of one top M7 pitch
set piece [ord::microns_to_dbu 10.8]
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        for {set x $x0} {$x < $x1} {incr x $piece} {
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus FIRM
            odb::dbBox_create $bpin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
        }
    }
    puts "$net: [llength $shapes] pin shapes into [llength [$bterm getBPins]] pieces"
}

# checks
check_supplies floorplan
check_constraints $build/floorplan_checks.rpt

save_stage 2_floorplan
