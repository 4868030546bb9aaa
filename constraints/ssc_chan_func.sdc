# ============================================================================
# ssc_chan_func.sdc : channel partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Functional mode holds scan shift and the test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# The top keeps 1.0 ns of its 3.5 ns port budget for its buffer and wire.
set sample_in [get_ports {smp_valid smp_i* smp_q* smp_epoch}]
set_input_delay  {*}$core -max 4.5 $sample_in
set_input_delay  {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 4.5 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# ----------------------------------------------------------------------------
# Configuration and status
# ----------------------------------------------------------------------------

# cfg_* and cfg_enable leave top registers and sts_* enter top registers.
# Either side is a register, up to 2 mm of repeated wire (1.1 ns at the slow
# corner) and a port buffer, about 2 ns with the skew between the levels.
# 3.0 ns outside leaves 4.56 ns inside.
set config [get_ports cfg_*]
set_input_delay  {*}$core -max 3.0 $config
set_input_delay  {*}$core -min 0.0 $config

set status [get_ports sts_*]
set_output_delay {*}$core -max 3.0 $status
set_output_delay {*}$core -min 0.0 $status

# ----------------------------------------------------------------------------
# Dump stream
# ----------------------------------------------------------------------------

# The dump registers sit at the ports and reach a register at the top's input
# across up to 2 mm in the same cycle. Clock to output and the port buffer
# take about 0.8 ns here, the repeated wire and the top's setup about 1.3 ns
# there. 5.0 ns outside leaves 2.56 ns inside, so both sides keep over 1.5 ns.
set dump [get_ports dump_*]
set_output_delay {*}$core -max 5.0 $dump
set_output_delay {*}$core -min 0.0 $dump

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The top releases rst_n from a flop of its reset pipeline on clk, so recovery
# and removal are timed against clk. 2.0 ns outside leaves 5.56 ns for the
# partition's reset tree.
set_input_delay {*}$core -max 2.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are idle in functional mode and keep the configuration budget.
set_input_delay  {*}$core -max 3.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Accumulator banks
# ----------------------------------------------------------------------------

# A bank's read data is loaded two edges after its read edge and holds over
# the edge between, so the path from the macro clock, which feeds only the
# read registers, has two cycles for setup and keeps the read edge for hold.
# The accumulator's assertions read_load_after_read, read_held and one_access
# check that premise.
set bank_clocks [get_pins */A_CLK]
set_multicycle_path 2 -setup -from $bank_clocks
set_multicycle_path 1 -hold  -from $bank_clocks
