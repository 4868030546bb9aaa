# ============================================================================
# route.tcl : global route, timing repair and antennas
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal2 and Metal3 carry most pin access, so less of them is offered to the
# global router, which keeps the detailed router out of crowded gcells.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

# A partition's abstract states no antenna areas, so a diode stands beside
# each of its inputs and beside each gate that it drives.
if {[info exists partition_master]} {
    source $level_dir/../common/antenna_guards.tcl
    guard_partition_pins $partition_master $antenna_cell
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion_report $layout_dir/5_route.congestion.rpt
file delete $congestion_report
global_route -critical_nets_percentage $route_timed_share -verbose \
    -congestion_iterations $route_iterations -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Routed wires cost the top about 0.7 ns of setup and 0.4 ns of hold into the
# macros against the placement's estimate, so both are repaired here. All
# nets are then routed again: routing only the changed ones around the rest
# left about ten gcell edges over where the first route had none.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement

# The router keeps the first route's congestion markers and would write them
# into the second route's report, which then showed an edge over that the
# second route no longer had. They are cleared first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete $congestion_report
global_route -critical_nets_percentage $route_timed_share -verbose \
    -congestion_iterations $route_iterations -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $layout_dir/5_route.antenna.rpt

estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route

# The router keeps a route with overflow, so the stage fails on it here,
# once the database is saved for a look at the congestion.
if {[file exists $congestion_report]} {
    set source [open $congestion_report]
    set edges [regexp -all {violation type:} [read $source]]
    close $source
    if {$edges > 0} {
        error "route: $edges gcell edges over capacity, see $congestion_report"
    }
}
