# ============================================================================
# detail.tcl : detailed route and antenna repair
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Decoupling
# ----------------------------------------------------------------------------

# A level with a timing ECO after this route takes its decoupling cells
# there, since the ECO's buffers need the free sites.
if {$decap_stage eq "6_detail"} {
    source $level_dir/../common/decaps.tcl
    insert_decaps $decap_target $decap_cells
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $layout_dir/6_detail.drc.rpt -or_seed $route_seed -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $layout_dir/6_detail.drc.rpt -or_seed $route_seed -verbose 1
}
set antennas [check_antennas -report_file $layout_dir/6_detail.antenna.rpt]
puts "route: $antennas nets break the antenna rules"

estimate_parasitics -global_routing
report_stage 6_detail
save_stage 6_detail
