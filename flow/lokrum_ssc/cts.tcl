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
# macros' clock pins are hung on the tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set pin [$inst findITerm A_CLK]
        lappend macro_clocks [list $inst [$pin getNet]]
        $pin disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_span \
    {*}$::env(CTS_OPTIONS)

# The port budgets count from the mean arrival at the registers, which the
# constraints can give only once the tree stands, so they are read again.
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set units [$block getDefUnits]

# Taps are the buffers of the ungated tree, found from the clock port through
# buffers alone, since a gated branch would drop the macro's writes, and the
# buffers put in for the macros before. A tap takes a buffer only while its
# net drives fewer than a leaf's registers, and never one that comes more
# than half a buffer late. The two macros of a pair often find one leaf of
# the tree in time, which the first of them fills, so the second taps the
# first one's buffers.
set tree_outputs {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] ||
                [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend tree_outputs [list $inst $output \
                [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
            lappend next $output
        }
    }
    set nets $next
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach macro $macro_clocks {
    lassign $macro inst source_net
    set name [$inst getName]
    set group [string range $name 0 [string last ".u_sram" $name]-1]

    set arrivals {}
    foreach register [$block getInsts] {
        if {[string first "$group.$macro_capture\\\[" [$register getName]] == 0} {
            lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        error "cts: no $macro_capture registers found for $name"
    }
    set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target  [expr {$capture - $macro_clock_lead}]

    set pin [$inst findITerm A_CLK]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    foreach output $tree_outputs {
        lassign $output driver net arrival
        lassign [$driver getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        if {$distance > $macro_clock_radius || [$net getName] eq [$source_net getName] ||
            [llength [$net getITerms]] > $clock_leaf_size} {
            continue
        }
        set early [expr {$target - $arrival - $macro_clock_delay}]
        if {$early < -$macro_clock_delay / 2.0} {
            continue
        }
        if {$best eq {} || abs($early) < abs([lindex $best 1])} {
            set best [list $net $early $arrival]
        }
    }
    if {$best eq {}} {
        error "cts: no tree net within $macro_clock_radius um of $name/A_CLK"
    }
    lassign $best tap_net early tap_arrival

    # A tap that comes early by more than half a buffer takes as many
    # buffers in series as make up the time.
    set stages [expr {1 + max(0, round($early / $macro_clock_delay))}]
    set input_net $tap_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_${index}_$stage]
        set clock_net [odb::dbNet_create $block macro_clock_${index}_$stage]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm X] connect $clock_net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        lappend tree_outputs [list $buffer $clock_net [expr {$tap_arrival + $stage * $macro_clock_delay}]]
        set input_net $clock_net
    }
    $pin connect $input_net
    incr index
    puts [format "cts: %s clocked from %s (%.3f ns) through %d buffers, capture at %.3f ns" \
        $name [$tap_net getName] $tap_arrival $stages $capture]
}
global_connect
legalize

source $level_dir/../common/clock_nets.tcl
buffer_bare_clock_nets $clock_leaf_buffer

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
