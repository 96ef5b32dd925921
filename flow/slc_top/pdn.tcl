# slc_top power grid: rails on M1 and M2, M7 straps over rows and banks, an M8 and M9 mesh under the bumps

# The platform gives M8 and M9 no resistance, which stops grid analysis (values of the extraction rules).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with pins on M9 where the bumps land
# The mesh straps are 2 um wide, one of each net every 10 um. VDD's M9 straps are centred on x = 5 + 10i
# and VSS's on x = 10i, so that every bump of the bump grid covers straps of its own net.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.416 -spacing 4.984 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 get no M6 strap on the way. Default V6 arrays in them stand 34 nm apart,
# and the deck wants 45. An M7 strap of 0.544 um also left M5 pads wider than the deck's 0.48 um.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the deck's cut spacing on the wide M8 and M9 straps.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: M7 straps of their own land on the banks' M6 supply pins
# Over a bank the core's M7 gives way to the bank grid's. Its straps keep the pitch of 10.8 um, with
# VDD 2.7 um right of the bank's middle and VSS 2.7 um left of it, so that each 10.8 um piece of a
# bank's supply pin (see the bank's floorplan) is crossed by one strap of its net.
define_pdn_grid -name bank -macro -cells slc_bank -voltage_domains CORE -halo 0
set bank_middle [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster slc_bank] getWidth]] / 2.0}]
add_pdn_stripe -grid bank -layer M7 -width 0.416 -spacing 4.984 -pitch 10.8 \
    -offset [expr {fmod($bank_middle - 2.7, 10.8)}]
# Default V6 arrays stand 34 nm apart, and the deck wants 45. A cut pitch of 80 nm both ways leaves
# 48 nm and gives 15 cuts under a 0.416 um strap and 21 under a 0.544 um one, where 0.34 by 0.08 gave 6.
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid bank -layers {M7 M8}

pdngen -failed_via_report $build/pdn_failed_vias.rpt
