# ============================================================================
# views.tcl : ssc_chan abstract and timing view for the top
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl

# The view is written without the input drivers, because the top's own cells
# drive these pins and a driver here would be counted twice.
set source [open $::env(SDC)]
set constraints [read $source]
close $source
set view_sdc $layout_dir/views.sdc
set sink [open $view_sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sink $line
    }
}
close $sink

read_sdc $view_sdc
source $::env(RC_SETTINGS)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $layout_dir/ssc_chan.lef
write_timing_model -library_name ssc_chan_slow $layout_dir/ssc_chan_slow.lib
