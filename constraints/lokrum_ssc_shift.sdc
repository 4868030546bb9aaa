# ============================================================================
# lokrum_ssc_shift.sdc : correlator top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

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
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Samples (clk)
# ----------------------------------------------------------------------------

# Functional ports keep their functional budgets.
set sample_in [get_ports {smp*_valid smp*_i* smp*_q* smp*_epoch}]
set_input_delay  {*}$core -max 3.5 $sample_in
set_input_delay  {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 3.5 [get_ports smp*_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp*_ready]

# ----------------------------------------------------------------------------
# Result stream (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 3.9 [get_ports axis_tready]
set_input_delay  {*}$core -min 0.0 [get_ports axis_tready]
set stream_out [get_ports {axis_tvalid axis_tdata* axis_tlast axis_tid* axis_tdest* axis_tuser*}]
set_output_delay {*}$core -max 3.9 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# ----------------------------------------------------------------------------
# APB (pclk)
# ----------------------------------------------------------------------------

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -max 9.0 $apb_in
set_input_delay  {*}$apb -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain 7 runs on pclk and the others on clk.
set core_chains   {0 1 2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

# The tester drives and samples the chains 10 ns from the clock edge.
set_input_delay  {*}$core -max 10.0 $core_scan_in
set_input_delay  {*}$core -min 0.0  $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0  $core_scan_out
set_input_delay  {*}$apb  -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$apb  -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb  -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, so each reset reaches the flops
# of its own clock directly and is timed as an input of that clock.
set_input_delay {*}$core -max 10.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0  [get_ports rst_n]
set_input_delay {*}$apb  -max 10.0 [get_ports presetn]
set_input_delay {*}$apb  -min 0.0  [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# ENABLE bits enter two-flop synchronizers on clk. One clk period bounds them,
# which keeps the layout from eating the 16.6 ns margin of the enable
# crossing, and hold is not checked across the asynchronous boundary.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The configuration registers change only while their channel's ENABLE bit is
# clear, and a capture follows the last configuration write by the ENABLE
# write and the synchronizer, over 60 ns. Two clk periods bound these paths
# into the partitions and the top's channel logic with that margin kept.
set_max_delay 15.625 -ignore_clock_latency -from [get_cells u_apb.g_config*] -to [get_clocks clk]

# Gray counts and the RUNNING levels are sampled on pclk. One clk period keeps
# the skew between the bits of a count below one step of the count.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
