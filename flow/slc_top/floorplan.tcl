# slc_top floorplan: two rows of four banks, the hub between the inner columns, the spine channel between the rows

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

# netlist
read_views
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_constraints $::env(SDC_FILE)
set_wire_parasitics

# rst_n is timed only up to the synchronizer (see the SDC), so it must reach nothing else.
set loads {}
foreach iterm [[[ord::get_db_block] findNet rst_n] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set first_stage [lindex $loads 0]
if {[llength $loads] != 1 || ![[[$first_stage getInst] getMaster] isSequential]
    || [[$first_stage getMTerm] getName] ne "D"} {
    error "rst_n must drive exactly one flop's D pin, the synchronizer's first stage"
}

swap_scan_flops scan_en

set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster slc_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# outline
# The die is a whole number of sites wide and the spine channel a whole number of rows high.
set site_width 0.054
set row_height 0.27
set spine_height [expr {ceil($SPINE_HEIGHT / $row_height) * $row_height}]
set die_width [expr {round($STRIP_WIDTH / $site_width) * $site_width}]
set die_height [expr {2 * $bank_height + $spine_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# bank slots: column, row and orientation, so that every bank has its pins at its side's column junction
set south 0.0
set north [expr {$die_height - $bank_height}]
set slots [dict create \
    0 [list west_inner $north MY] \
    1 [list west_inner $south R180] \
    2 [list west_outer $north R0] \
    3 [list west_outer $south MX] \
    4 [list east_inner $north R0] \
    5 [list east_inner $south MX] \
    6 [list east_outer $north MY] \
    7 [list east_outer $south R180]]
set column(west_outer) $EDGE_MARGIN
set column(east_outer) [expr {$die_width - $EDGE_MARGIN - $bank_width}]
set column(west_inner) [expr {$EDGE_MARGIN + $bank_width + $BANK_CHANNEL_MAX}]
set column(east_inner) [expr {$die_width - $EDGE_MARGIN - 2 * $bank_width - $BANK_CHANNEL_MAX}]

# The first signal pin's distance from the bank's left edge, plain and mirrored. Each bank goes to a site
# and steps into its channel, a site at a time, until that pin lies on an M5 track, so that mirrored
# copies keep their pins on track.
set first_pin ""
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$first_pin eq "" || $center < $first_pin} { set first_pin $center }
        }
    }
}
set pin_offset(R0) $first_pin
set pin_offset(MX) $first_pin
set pin_offset(MY) [expr {$bank_width - $first_pin}]
set pin_offset(R180) [expr {$bank_width - $first_pin}]
set m5_offset 0.012
set m5_pitch 0.048

set banks {}
foreach inst [macros_of slc_bank] {
    if {![regexp {u_bank([0-7])$} [$inst getName] -> index]} {
        error "bank instance [$inst getName] has no slot"
    }
    lassign [dict get $slots $index] slot y orientation
    set step [expr {$slot in {west_outer east_inner} ? $site_width : -$site_width}]
    set sites [expr {$column($slot) / $site_width}]
    set x [expr {($step > 0 ? ceil($sites - 1e-6) : floor($sites + 1e-6)) * $site_width}]
    for {set tries 0} {1} {incr tries} {
        set track [expr {($x + $pin_offset($orientation) - $m5_offset) / $m5_pitch}]
        if {abs($track - round($track)) < 1e-6} break
        if {$tries > 16} { error "no place on track for [$inst getName]" }
        set x [expr {$x + $step}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend banks $inst
}
if {[llength $banks] != 8} { error "found [llength $banks] banks, expected 8" }
check_macros {R0 MX MY R180}

# channels, measured back from the placed banks
set columns [lsort -real -unique [lmap inst $banks {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
if {[llength $columns] != 4} { error "banks stand in [llength $columns] columns, expected 4" }
lassign $columns west_outer west_inner east_inner east_outer
set west_channel [expr {$west_inner - $west_outer - $bank_width}]
set east_channel [expr {$east_outer - $east_inner - $bank_width}]
set hub_left [expr {$west_inner + $bank_width}]
set hub_right $east_inner
foreach channel [list $west_channel $east_channel] {
    if {$channel < 0 || $channel > $BANK_CHANNEL_MAX + 1e-6} { error "bank channel of $channel um" }
}
puts [format "floorplan: die %.3f x %.3f, channels %.3f and %.3f, hub %.3f to %.3f, spine %.3f" \
    $die_width $die_height $west_channel $east_channel $hub_left $hub_right $spine_height]

# rows, taps and endcaps
# The side halo takes every row out of the bank channels and the edge margins, and leaves the hub rows
# about 88 um wide.
set halo_x [expr {$HUB_HALO_SITES * $site_width}]
set halo_y [expr {$BANK_HALO_ROWS * $row_height}]
tapcell -distance $TAPCELL_DISTANCE \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $ROW_MIN_WIDTH

# spine stages
# Each side's spine stage is held in a region that spans the pin fields of its four banks and the
# height of the spine channel. The stage is found as the hierarchy of the registers that drive the banks'
# data inputs. Other cells may share the region.
set spine_bottom [expr {$bank_height + $halo_y}]
set spine_top [expr {$north - $halo_y}]
foreach side {west east} {
    set low ""
    set high ""
    set prefixes {}
    foreach inst $banks {
        regexp {u_bank([0-7])$} [$inst getName] -> index
        if {![string match ${side}_* [lindex [dict get $slots $index] 0]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$low eq "" || $x < $low} { set low $x }
            if {$high eq "" || $x > $high} { set high $x }
        }
        # back from the pin through buffers and inverters to the register
        set net [[$inst findITerm {din_data[0]}] getNet]
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [[$driver getMaster] isSequential]} break
            set inputs [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
            }]
            if {[llength $inputs] != 1} break
            set net [lindex $inputs 0]
        }
        if {$driver ne "" && [[$driver getMaster] isSequential]} {
            set name [$driver getName]
            lappend prefixes [string range $name 0 [string last / $name]]
        }
    }
    set prefixes [lsort -unique $prefixes]
    if {[llength $prefixes] != 1 || [string length [lindex $prefixes 0]] < 2} {
        error "the $side banks' data inputs come from [join $prefixes {, }], not from one spine stage"
    }
    set spine [lindex $prefixes 0]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string first $spine [$inst getName]] == 0} { lappend cells $inst }
    }
    set region [odb::dbRegion_create $block spine_$side]
    odb::dbBox_create $region \
        [ord::microns_to_dbu $low] [ord::microns_to_dbu $spine_bottom] \
        [ord::microns_to_dbu $high] [ord::microns_to_dbu $spine_top]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region spine_$side]
    set spine_group($side) $group
    foreach inst $cells {
        $group addInst $inst
        set in_spine([$inst getName]) 1
    }
    puts [format "floorplan: spine_%s (%s) from %.3f to %.3f, %d cells" $side $spine $low $high [llength $cells]]
}

# Synthesis leaves the inverters behind the spine registers' QN outputs at the top level, outside the
# spine hierarchy. Each cell that drives a bank pin, or is driven by one, joins the spine of that bank's
# side. Held in the hub, every such cell drew its bank net through the channel to the hub and back (741
# nets on the west side).
set glue 0
foreach inst [$block getInsts] {
    if {[info exists in_spine([$inst getName])] || [[$inst getMaster] getType] ne "CORE"} continue
    set side ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} continue
            if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
            regexp {u_bank([0-7])$} [[$other getInst] getName] -> index
            set side [expr {[string match west_* [lindex [dict get $slots $index] 0]] ? "west" : "east"}]
        }
    }
    if {$side eq ""} continue
    $spine_group($side) addInst $inst
    set in_spine([$inst getName]) 1
    incr glue
}
puts "floorplan: $glue cells between the spine stages and the bank pins join their spine"

# hub
# Everything else of the top is held to the hub column. Left free, the placer draws the hub's registers
# of bank status toward the junctions, which stretches the issue decision over several hundred um.
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$hub_left + $halo_x}]] 0 \
    [ord::microns_to_dbu [expr {$hub_right - $halo_x}]] [ord::microns_to_dbu $die_height]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region hub]
set count 0
foreach inst [$block getInsts] {
    if {[info exists in_spine([$inst getName])] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    $group addInst $inst
    incr count
}
puts [format "floorplan: hub from %.3f to %.3f, %d cells" [expr {$hub_left + $halo_x}] [expr {$hub_right - $halo_x}] $count]

# mouths
# The spine channel's wires enter the hub at its mouths, and the hub's rows come full to its edges there.
# Partial blockages at the four corners of each mouth, inside the hub, keep part of those rows free for
# the wires that turn into the hub. They are soft, because taps and end caps stand under them.
set mouth_count 0
foreach x [list [expr {$hub_left + $halo_x}] [expr {$hub_right - $halo_x - $MOUTH_DEPTH}]] {
    foreach y [list [expr {$spine_bottom - $MOUTH_REACH}] [expr {$spine_top - $MOUTH_REACH}]] {
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
            [ord::microns_to_dbu [expr {$x + $MOUTH_DEPTH}]] [ord::microns_to_dbu [expr {$y + 2 * $MOUTH_REACH}]]]
        $blockage setSoft
        $blockage setMaxDensity $MOUTH_DENSITY
        incr mouth_count
    }
}
puts "floorplan: $mouth_count partial blockages at the mouths, $MOUTH_DENSITY% at most"

# power grid
source $::env(FLOW_DIR)/pdn.tcl

# pins
# clk enters at the middle of the north edge, the other pins as pins.tcl places them. They are placed
# again after the first global placement, next to their logic.
set clk_x [expr {round(($die_width / 2.0 - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_height] -force_to_die_boundary
place_top_pins $hub_left $hub_right

# checks
check_supplies floorplan
check_constraints $build/floorplan_checks.rpt

save_stage 2_floorplan
