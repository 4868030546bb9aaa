# ============================================================================
# timing_view.tcl : lokrum_ssc timing model and parasitics of one corner
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl

set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cells are left out, because the chip's own cells drive these
# ports and a driver here would be counted into every arc.
set source [open $::env(SDC)]
set constraints [read $source]
close $source
set view_sdc $views_dir/lokrum_ssc_$corner.sdc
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed DEF goes to the open extractor, as in the top's own stages and
# in sign-off. Its one nominal rule set is scaled for the corner through the
# capacitance unit, by the factor the top's stages use (1 at typical).
set ::env(EXTRACT_DEF)  $layout_dir/final.def
set ::env(EXTRACT_SPEF) $views_dir/lokrum_ssc_$corner.nominal.spef
exec {*}$::env(EXTRACTOR) -exit -no_init -log $views_dir/extract_$corner.log \
    $level_dir/extract.tcl < /dev/null >& /dev/null

set scale 1
if {[dict exists $wire_cap_scales $corner]} {
    set scale [dict get $wire_cap_scales $corner]
}
set source [open $::env(EXTRACT_SPEF)]
set text [read $source]
close $source
set spef $views_dir/lokrum_ssc_$corner.spef
set sink [open $spef w]
puts -nonewline $sink [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
close $sink
file delete $::env(EXTRACT_SPEF)
read_spef $spef

# ----------------------------------------------------------------------------
# Reports and timing model
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3
write_timing_model -library_name lokrum_ssc_$corner $views_dir/lokrum_ssc_$corner.lib
