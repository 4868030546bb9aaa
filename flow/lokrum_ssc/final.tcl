# ============================================================================
# final.tcl : lokrum_ssc fill, supply connections and final layout
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

filler_placement $fill_cells
source $level_dir/../common/supplies.tcl
check_placement

# The fill cells come after the last route, so the router checks the wires
# against them once more.
detailed_route -check_only -output_drc $layout_dir/7_final.drc.rpt -verbose 1
set antennas [check_antennas -report_file $layout_dir/7_final.antenna.rpt]
puts "route: $antennas nets break the antenna rules"

save_stage 7_final
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

source $level_dir/parasitics.tcl
extract_routes 7_final
report_clock_skew
report_stage 7_final
