# ============================================================================
# handoff_timing.tcl : slack of a final layout under one SDC
# ============================================================================

set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

define_corners slow fast
foreach view $::env(LIBS_SLOW) {
    read_liberty -corner slow $view
}
foreach view $::env(LIBS_FAST) {
    read_liberty -corner fast $view
}

read_db $::env(DATABASE)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A stand-alone file must neither find nor bring the sign-off arrival procs,
# which would remain with their namespace after a source.
proc arrival_procs_loaded {} {
    expr {[llength [info commands ::at_mean_arrival]] || [llength [info commands ::mean_clock_arrival]]
          || [namespace exists ::clock_arrival]}
}

set stand_alone [expr {$::env(STAND_ALONE) eq "1"}]
if {$stand_alone && [arrival_procs_loaded]} {
    error "handoff: the sign-off arrival procs are loaded before the constraints"
}

set ::clock_tree_built 1
puts "handoff: read_sdc begins"
read_sdc $::env(SDC)
puts "handoff: read_sdc ends"

if {$stand_alone && [arrival_procs_loaded]} {
    error "handoff: the constraints loaded the sign-off arrival procs"
}

# The constraints set the output loads after the parasitics were read, so
# both files are read again to time those nets with their loads.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack of the paths that find_timing_paths gives, or none
proc worst {args} {
    set slacks {}
    foreach end [find_timing_paths {*}$args] {
        lappend slacks [get_property $end slack]
    }
    if {![llength $slacks]} {
        return none
    }
    tcl::mathfunc::min {*}$slacks
}

# One line per figure, which handoff_sdc.py reads: kind, corner, side, object
# and the slack in ns.
set results [open $::env(RESULTS) w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

foreach corner {slow fast} {
    foreach side {max min} {
        set slack [worst -path_delay $side -scenes $corner -group_path_count 1]
        puts $results "worst $corner $side - $slack"
        puts [format "handoff: %s %s worst slack %s" $corner $side $slack]

        foreach port $inputs {
            set slack [worst -path_delay $side -scenes $corner -from $port -group_path_count 1]
            puts $results "port $corner $side [get_full_name $port] $slack"
        }

        set reached {}
        foreach end [find_timing_paths -path_delay $side -scenes $corner -to $outputs \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $reached $name] || $slack < [dict get $reached $name]} {
                dict set reached $name $slack
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            set slack none
            if {[dict exists $reached $name]} {
                set slack [dict get $reached $name]
            }
            puts $results "port $corner $side $name $slack"
        }
    }
}
close $results
puts "handoff: done"
