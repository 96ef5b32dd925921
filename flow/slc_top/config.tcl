# slc_top layout settings, by stage (um unless named)

set DESIGN_NAME slc_top

# cells
# As in the bank: no DFFHQx4 (no scan twin), no other flop or latch with a reset or an edge that the
# design does not use, and only the ICG that the clock gate wrapper names.
set DONT_USE_CELLS {
    DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

# SLVT cells, at most this share of all cells
set SLVT_SHARE_MAX 32

# synthesis
# Scan flops come in by the swap after the floorplan. The upstream port's request checks lie between
# the up_ inputs and the AR and AW queues, and at the default effort they missed their budget by up to
# 26 ps after layout (top-route-14).
set SYNTH_DONT_USE_CELLS {SDFH*}
set SYNTH_EFFORT high

# floorplan
set STRIP_WIDTH 1740.0
set EDGE_MARGIN 8.0
set SPINE_HEIGHT 48.0
set BANK_CHANNEL_MAX 12.0
set HUB_HALO_SITES 112
set BANK_HALO_ROWS 2
set ROW_MIN_WIDTH 10.0
# partial blockages inside the hub at the corners of the channel's mouths: depth, reach each way from
# the bank edge, density in percent
set MOUTH_DEPTH 10.0
set MOUTH_REACH 12.0
set MOUTH_DENSITY 40
set TAPCELL_DISTANCE 20
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set CLOCK_MIN_ROUTING_LAYER M4
set IO_PLACER_H M4
set IO_PLACER_V {M5 M7}

# scan
set SCAN_FIRST_CHAIN 32
set SCAN_CHAINS 8
set SCAN_CHAIN_MAX 3000

# placement
set PLACE_DENSITY 0.55
set PORT_BUFFER BUFx2_ASAP7_75t_R

# clock tree
# The hub's tree and its padding are SLVT, as the bank's tree is, so that both slow down alike from FF
# to SS. With RVT the hub's registers spread over 106 ps at SS against 30 ps at FF (top-route-9), and
# with an LVT tree behind RVT padding they sat 50 ps after the banks' registers at SS and 28 ps before
# them at FF (top-route-10, flat timing).
set CLOCK_TRUNK_CELL BUFx12f_ASAP7_75t_L
set CLOCK_TRUNK_STEP 130.0
set CLOCK_TREE_CELLS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CLOCK_PAD_CELL BUFx4_ASAP7_75t_SL
set CLOCK_MAX_SKEW 20.0
set CLOCK_MAX_SLEW 40.0
set CLOCK_PAD_MAX 40
set CLOCK_PAD_TOLERANCE 15.0
set CLOCK_LEAF_TOLERANCE 30.0
set CLOCK_PAD_DELAY 20.0
set CLOCK_GATE_FANOUT 32

# timing repair after the tree
# The setup margin is the step from 938 to 901 ps that the ECO rounds will take.
set SETUP_MARGIN 37.0
set HOLD_MARGIN 10.0

# global route
set ROUTING_ADJUSTMENT 0.25
set ROUTING_LAYER_ADJUSTMENTS {M6 0.10 M7 0.10}
set ROUTE_SKIP_FANOUT 1000

# fill and detailed route
# A gap between cells of one threshold flavour takes a filler or decap of that flavour.
set FILL_CELLS {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set ROUTE_ITERATIONS 64
