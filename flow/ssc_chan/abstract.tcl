# ============================================================================
# abstract.tcl : ssc_chan abstract and netlist for the top
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl

set views_dir $::env(VIEWS_DIR)
# The abstract keeps the real shapes within 10 um of the edge and closes the
# rest. With every layer closed up to the edge, the top's gcell at the
# clock pin had one free track, where the clock tree's double spacing needs
# three, and the top's global route took that rule off each partition's
# clock net.
write_abstract_lef -edge_detail 10.0 $views_dir/ssc_chan.lef
write_verilog -remove_cells {sg13g2_fill_*} $views_dir/ssc_chan.v
