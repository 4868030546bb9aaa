# ============================================================================
# settings.tcl : release 1.6 metal-only ECO
# ============================================================================

# Revision field of the ID register after the change
set eco_revision        0x03

# Spares that the change takes (specification, Table 25). The spare check
# counts them as logic and still fails on any other connected spare.
set eco_spares_used {
    spare_upper_6_5
    spare_upper_25_6
    spare_upper_7_8
    spare_between_21_1
    spare_between_21_5
    spare_upper_9_5
    spare_between_17_5
    spare_between_21_6
}
