# ============================================================================
# settings.tcl : release 1.6 metal-only ECO
# ============================================================================

# Revision field of the ID register after the change
set eco_revision        0x03
