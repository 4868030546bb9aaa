# ============================================================================
# abstract.tcl : lokrum_ssc abstract and netlist for chip integration
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl

set views_dir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $views_dir/lokrum_ssc.lef
write_verilog -remove_cells {sg13g2_fill_*} $views_dir/lokrum_ssc.v
