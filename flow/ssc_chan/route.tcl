# ============================================================================
# route.tcl : ssc_chan global route
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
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

# Timed routing drew late nets through the gcells under the pin strip's
# TopMetal1 straps and left one edge over its adjusted capacity, for 0.03 ns.
global_route -critical_nets_percentage $route_timed_share \
    -congestion_report_file $layout_dir/5_route.congestion.rpt

estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route
