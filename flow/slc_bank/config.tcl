# slc_bank layout settings, by stage (um unless named)

set DESIGN_NAME slc_bank

# cells
# DFFHQx4 has no scan twin, and the other flops and latches but DFFHQN have a reset or an edge
# that the design does not use. Only the ICG that the clock gate wrapper names may be used. The
# clock tree is built of BUFx12 alone, and the clock inverters (CKINVDC) stay out of the data paths
# too, because the floorplan check traces scan chains through BUF, INV and HB cells only. Placement
# repair had put a CKINVDCx20 between two flops of a chain (run bank-route-4).
set DONT_USE_CELLS {
    DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL CKINVDC*
}

# largest SLVT share of all cells, percent
set SLVT_SHARE_MAX 32

# synthesis
# Scan flops come in by the swap after the floorplan.
set SYNTH_DONT_USE_CELLS {SDFH*}

# floorplan
# The die height is 576 rows of 0.27 um, so that the bank holds 54% within about 400 um of
# width. Widths are rounded up to 1.728 um, where the site (0.054) and the M4, M5 and M6 track
# pitches (0.048, 0.064) meet, so that mirrored copies of the bank stay on the top level's grids.
set DIE_HEIGHT 155.52
set DIE_WIDTH_STEP 1.728
set CORE_MARGIN 1.08

# cells, taps and macros over the core, percent
set CORE_UTILIZATION 54
set UTILIZATION_TOLERANCE 3

set MACRO_HALO 2.0
set MACRO_BAND_GAP 8.1
set PIN_EDGE bottom
set PIN_SPAN 160
set IO_PLACER_V M5
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set TAPCELL_DISTANCE 25

# scan
set SCAN_CHAINS 4
set SCAN_CHAIN_MAX 3000

# placement
set PLACE_DENSITY 0.60
set PORT_BUFFER BUFx2_ASAP7_75t_R

# clock tree (ps)
# The tree is built of BUFx12 alone, with its wires estimated on M5 (19 ohm/um against the platform's
# 51 for clock wires). The slew aim holds at the slow corner, so the clock pins stay well inside
# sign-off's 60 ps at the typical one.
set CLOCK_TREE_CELLS {BUFx12_ASAP7_75t_SL}
set CLOCK_WIRE_LAYER M5
set CLOCK_MAX_SKEW 60
set CLOCK_MAX_SLEW 50

# timing repair (ps)
# Setup keeps the step from 938 to 901 ps in hand for the later clock. Hold keeps 10 ps, because
# flat timing of the slice reads hold inside a bank 4 to 6 ps worse than the bank alone.
set SETUP_MARGIN 37
set HOLD_MARGIN 10

# routing
set CLOCK_MIN_ROUTING_LAYER M4
set ROUTING_ADJUSTMENT 0.25
# Each threshold flavour has its own implant layer, so a gap is filled with cells of its
# neighbours' flavour.
set FILL_CELLS {
    DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
}
