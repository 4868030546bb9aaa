# ============================================================================
# timing.tcl : constraints, wire models and stage reports
# ============================================================================

read_sdc $::env(SDC)
source $::env(RC_SETTINGS)

# The functional constraints hold scan_en and test_mode at 0. The layout frees
# them, so that the scan enable gets its buffer tree and shift paths are timed.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}

# Timed against clk, the scan enable gets a shallow buffer tree rather than
# the chains that fanout repair alone builds. It switches only between shift
# and capture at 25 MHz, so four cycles of clk (31.25 ns) are given, and the
# top's tree into the partitions is not rebuffered to meet one.
set_input_delay 0 -clock clk [get_ports scan_en]
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold  -from [get_ports scan_en]

# In shift the test bypass takes each reset past its synchronizer to the
# flops of its own clock, where sign-off checks its removal as that of an
# input. The functional constraints leave the hold side of the resets out, so
# a level that lists its resets here has it timed as in shift.
if {[info exists shift_reset_ports]} {
    foreach {port clock} $shift_reset_ports {
        unset_path_exceptions -hold -from [get_ports $port]
        set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
    }
}

proc report_stage {name} {
    set report $::layout_dir/$name.rpt
    close [open $report w]
    foreach command {
        {report_design_area}
        {report_worst_slack -max -digits 3}
        {report_worst_slack -min -digits 3}
        {report_tns -digits 3}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3}
        {report_checks -path_delay min -group_path_count 3 -digits 3}
    } {
        tee -file $report -append $command
    }
}
