# ============================================================================
# cts.tcl : lokrum_ssc clock trees and repair behind them
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The partitions' timing models state their own insertion delay, against
# which the builder balances the clk trunk to their pins, so a partition's
# pin is clocked about its insertion earlier than the top's registers. The
# SRAM clock pins hang on the register tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_span \
    {*}$::env(CTS_OPTIONS)

source $level_dir/../common/clock_nets.tcl
buffer_bare_clock_nets $clock_leaf_buffer

# The port budgets count from the mean arrival at the registers, which the
# constraints can give only once the tree stands, so they are read again.
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_stage 4_cts
save_stage 4_cts
