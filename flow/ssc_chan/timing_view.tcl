# ============================================================================
# timing_view.tcl : ssc_chan timing model and parasitics of one corner
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl

set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)

# The view is written without the input drivers, because the top's own cells
# drive these pins and a driver here would be counted into every arc.
set source [open $::env(SDC)]
set constraints [read $source]
close $source
set view_sdc $views_dir/ssc_chan_$corner.sdc
set sink [open $view_sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sink $line
    }
}
close $sink

set ::env(SDC) $view_sdc
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

# The kit has one set of extraction rules, used at every corner.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $views_dir/ssc_chan_$corner.spef
read_spef $views_dir/ssc_chan_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ssc_chan_$corner $views_dir/ssc_chan_$corner.lib
