# Parasitics of a placed level, estimated from its placement, as SPEF for the flat timing

# The Liberty files are read only for their units. Without them the SPEF's capacitances come out 1e9
# times too large and its resistances 1e9 times too small.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
