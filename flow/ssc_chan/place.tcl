# ============================================================================
# place.tcl : ssc_chan placement, scan stitching and repair
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# The chains follow a first placement, which the timed one below replaces.
global_placement -density $place_density
set scan_step stitch
source $level_dir/scan.tcl

# ----------------------------------------------------------------------------
# Timed placement
# ----------------------------------------------------------------------------

source $level_dir/../common/reset_trees.tcl
set planned_resets [hold_reset_nets $reset_fanout]

buffer_ports
global_placement -timing_driven -skip_initial_place -density $place_density

# The reset trees are planned on the timed placement, which left their nets
# alone.
plan_reset_trees $planned_resets $reset_buffers $reset_fanout

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_timing -setup

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares go in after the repairs, so that the timed placement, the
# repairs and the chains never see them, and ahead of the legalizer, which
# moves the logic off their sites.
source $level_dir/../common/spares.tcl
place_spares $spare_regions $spare_module $spare_tie $spare_tie_fanout

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

legalize
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
