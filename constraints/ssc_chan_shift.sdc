# ============================================================================
# ssc_chan_shift.sdc : channel partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Shift mode holds the scan enable and the test bypasses on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------

# Functional ports keep their functional budgets.
set sample_in [get_ports {smp_valid smp_i* smp_q* smp_epoch}]
set_input_delay  {*}$core -max 4.5 $sample_in
set_input_delay  {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 4.5 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# ----------------------------------------------------------------------------
# Configuration and status
# ----------------------------------------------------------------------------

set config [get_ports cfg_*]
set_input_delay  {*}$core -max 3.0 $config
set_input_delay  {*}$core -min 0.0 $config

set status [get_ports sts_*]
set_output_delay {*}$core -max 3.0 $status
set_output_delay {*}$core -min 0.0 $status

# ----------------------------------------------------------------------------
# Dump stream
# ----------------------------------------------------------------------------

set dump [get_ports dump_*]
set_output_delay {*}$core -max 5.0 $dump
set_output_delay {*}$core -min 0.0 $dump

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# Test mode bypasses the top's reset synchronizer, so rst_n comes from the
# top's port (10 ns) over up to 2 ns of wire.
set_input_delay {*}$core -max 12.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0  [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's scan ports take 10 ns of the shift cycle and its wire to the
# partition up to 2 ns more.
set_input_delay  {*}$core -max 12.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 12.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]
