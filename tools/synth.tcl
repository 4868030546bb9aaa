# ============================================================================
# synth.tcl : gatesyn script, RTL to gate netlist
# ============================================================================

set top     $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty file gives the units, so the cells come first.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# The wires come from the LEF, so no wire-load model is used.
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Pad cells would be taken as buffers where the pad library is read. The rest
# follow the layout platform's list, less the clock gate that the RTL places.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_Corner
    sg13g2_Filler*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off can pair every register of the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate is kept only under dont_touch.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The revision cells and their nets are held as placed. Else the tie cell
# that a bit does not use is removed, and the buffer's constant is open to
# folding into the read logic, where a metal change could no longer reach it.
set revision_cells [get_cells -hierarchical -quiet {*.u_bit.u_high *.u_bit.u_low *.u_bit.u_drive}]
set revision_nets  [get_nets -hierarchical -quiet {*.u_bit.high *.u_bit.low *.u_bit.value}]
if {[llength $revision_cells]} {
    set_dont_touch $revision_cells
    set_dont_touch $revision_nets
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $reports/stages

report_results                 > $reports/results.txt
report_estimate -path_count 4  > $reports/estimate.txt
report_checks -path_count 20   > $reports/paths.txt
report_cell_usage              > $reports/cells.txt
report_memories                > $reports/memories.txt
report_self_check              > $reports/self_check.txt

# Cell counts, with and without buffers and tie cells
set all_cells   [get_cells *]
set logic_cells 0
foreach cell $all_cells {
    set name [get_property $cell ref_name]
    if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $name]} {
        incr logic_cells
    }
}
set summary [open $reports/summary.txt w]
puts $summary "top          $top"
puts $summary "cells        [llength $all_cells]"
puts $summary "logic_cells  $logic_cells"
puts $summary "worst_slack  [format %.4f [worst_slack -max -as_given]]"
puts $summary "gates_kept   [llength $gates]"
puts $summary "id_cells     [llength [get_cells -quiet {*.u_bit.u_high *.u_bit.u_low *.u_bit.u_drive}]]"
close $summary

write_netlist $::env(SYNTH_NETLIST)
