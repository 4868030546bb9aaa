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

# The power grid's drop map guides where the cells go, so every instance is
# joined to its supplies first.
source $level_dir/../common/supplies.tcl
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement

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
