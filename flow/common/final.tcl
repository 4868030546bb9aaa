# ============================================================================
# final.tcl : fill, supply connections and the final layout
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

filler_placement $fill_cells
source $level_dir/../common/supplies.tcl
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 7_final
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $layout_dir/7_final.spef
read_spef $layout_dir/7_final.spef
report_clock_skew
report_stage 7_final
