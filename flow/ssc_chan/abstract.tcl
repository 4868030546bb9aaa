# ============================================================================
# abstract.tcl : ssc_chan abstract and netlist for the top
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl

set views_dir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $views_dir/ssc_chan.lef
write_verilog -remove_cells {sg13g2_fill_*} $views_dir/ssc_chan.v
