# ============================================================================
# place.tcl : lokrum_ssc placement, scan stitching and repair
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Routing keep-outs
# ----------------------------------------------------------------------------

# Wires along a pair's top edge on Metal5 wove between the vias down to the
# last macro straps and could not keep the clock tree's double spacing, so
# the detailed router dropped it there. That band of Metal5 takes no wire.
# It is drawn after the grid, whose channel repair it would stop.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_layer [[ord::get_db_tech] findLayer Metal5]
set master [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$master getHeight] / double($units)}]
set macro_height [expr {[$master getWidth] / double($units)}]
set pair_width   [expr {2 * $macro_width + $macro_pair_gap}]
foreach pair $macro_pairs {
    lassign $pair x y
    set top [expr {$y + $macro_height}]
    odb::dbObstruction_create $block $band_layer \
        [expr {round($x * $units)}] [expr {round(($top - $pair_top_band) * $units)}] \
        [expr {round(($x + $pair_width) * $units)}] [expr {round(($top + [lindex $macro_halo 1]) * $units)}]
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# The chains follow a first placement, which the timed one below replaces.
global_placement -density $place_density
set scan_step stitch
source $level_dir/scan.tcl

# ----------------------------------------------------------------------------
# Spare cells in the macro gaps and the lane
# ----------------------------------------------------------------------------

# The gaps and the lane are too full for spares put in later, so their
# modules take their sites once the chains are stitched, so that no chain
# takes one, and the timed placement spreads the logic around them.
source $level_dir/../common/spares.tcl
place_spares [spare_regions_of $spare_regions $spare_reserved] $spare_module $spare_tie $spare_tie_fanout

# ----------------------------------------------------------------------------
# Timed placement
# ----------------------------------------------------------------------------

source $level_dir/../common/reset_trees.tcl
set planned_resets [hold_reset_nets $reset_fanout]

buffer_ports

# The timed placement also reads congestion from trial routes and gives
# room where the channels around the macro columns crowd.
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density \
    -routability_target_rc_metric $place_route_target

# The reset trees are planned on the timed placement, which left their nets
# alone.
plan_reset_trees $planned_resets $reset_buffers $reset_fanout

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_timing -setup

# Remapping in the timing repair can leave a small gate on a long wire.
repair_design

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# The unloaded tie of each revision bit has no net to place it by, so both
# ties are set beside the bit's buffer, and all three are fixed once legal.
# Moving the buffer's input from one tie to the other then takes at most
# 20 um of metal.
set revision_insts {}
foreach inst [$block getInsts] {
    if {![string match $revision_cells [$inst getName]]} continue
    lappend revision_insts $inst
    if {![string match *.u_drive [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set base [string range [$inst getName] 0 end-[string length u_drive]]
    set low  [$block findInst ${base}u_low]
    set high [$block findInst ${base}u_high]
    $low  setLocation [expr {$x - [[$low getMaster] getWidth]}] $y
    $high setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

legalize
optimize_mirroring
check_placement
foreach inst $revision_insts {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spare cells elsewhere
# ----------------------------------------------------------------------------

# The other modules take free sites near their places once the logic is
# legal, with the logic locked, so that the FFT's read paths keep the
# placement that their timing was closed on. Fixed before the timed
# placement, they cost those paths 0.14 ns.
place_spares [spare_regions_of $spare_regions $spare_reserved 0] $spare_module $spare_tie $spare_tie_fanout PLACED
settle_spares
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
