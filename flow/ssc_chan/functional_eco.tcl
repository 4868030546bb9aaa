# ============================================================================
# functional_eco.tcl : ssc_chan metal-only ECO of the test enable
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl
source $level_dir/../eco/test_enable.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------

# Only connections change, so the cells and their places stay and the
# partition's base layers are those of its start.
global_route -start_incremental
set touched [eco_rewire_test_enable]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose

if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $layout_dir/8_eco.drc.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $layout_dir/8_eco.antenna.rpt]
puts "route: $antennas nets break the antenna rules"

save_stage 8_eco
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $layout_dir/8_eco.spef
read_spef $layout_dir/8_eco.spef
report_clock_skew
report_stage 8_eco
