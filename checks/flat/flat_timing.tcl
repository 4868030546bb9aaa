# ============================================================================
# flat_timing.tcl : top timed with the partitions' own netlists
# ============================================================================

set step $::env(FLAT_STEP)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
foreach view $::env(LIBS) {
    read_liberty $view
}

# ----------------------------------------------------------------------------
# Level views
# ----------------------------------------------------------------------------

# The level step writes one level's netlist and parasitics from its database
# and ends there.
if {$step eq "level"} {
    read_db $::env(DATABASE)
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)

    # Clock nets take the clock wire model, so the clocks must be known. Nets
    # held constant by case analysis would be left out, so scan_en and
    # test_mode are freed as in the flow.
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
    }
    source $::env(RC_SETTINGS)

    switch $::env(PARASITICS) {
        extract {
            extract_parasitics -ext_model_file $::env(RC_RULES)
            write_spef $::env(SPEF)
        }
        global_routing {
            estimate_parasitics -global_routing -spef_file $::env(SPEF)
        }
        placement {
            estimate_parasitics -placement -spef_file $::env(SPEF)
        }
        none {
        }
        default {
            error "flat: unknown parasitics source $::env(PARASITICS)"
        }
    }
    exit
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TOP)

set instances $::env(INSTANCES)

# Parasitics go in ahead of the constraints, because the port budgets count
# from the mean clock arrival that the constraints measure on the tree.
read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(BLOCK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The constraints set the output loads after the top's parasitics were read,
# so the top's file is read again to time those nets with their loads.
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------

# The partition's bank read paths keep the two-cycle exception of its own
# constraints. The top's constraints do not carry it, and without it every
# bank read would be timed in one cycle.
if {$::env(MODE) eq "func"} {
    foreach instance $instances {
        set bank_clocks [get_pins $instance/*/A_CLK]
        if {![llength $bank_clocks]} {
            error "flat: no bank clock pins under $instance"
        }
        set_multicycle_path 2 -setup -from $bank_clocks
        set_multicycle_path 1 -hold  -from $bank_clocks
    }
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

set sample_in  [get_ports {smp*_valid smp*_i* smp*_q* smp*_epoch}]
set sample_out [get_ports smp*_ready]
group_path -name sample -from $sample_in
group_path -name sample -to   $sample_out

set dump_pins {}
foreach instance $instances {
    set pins [get_pins $instance/dump_*]
    if {![llength $pins]} {
        error "flat: no dump pins on $instance"
    }
    lappend dump_pins {*}$pins
}
group_path -name dump -through $dump_pins

# In the capture mode the scan enable's own paths form a group.
set groups {all sample dump}
if {$::env(MODE) eq "capture"} {
    group_path -name scan_enable -from [get_ports scan_en]
    lappend groups scan_enable
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(REPORTS)
file mkdir $reports

report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
report_parasitic_annotation

# Outputs left open carry no net and so no parasitics, which the judging
# script must tell apart from a driven net that lost its parasitics.
set source [open $reports/annotation.rpt]
set listed [split [read $source] \n]
close $source
set open_outputs [open $reports/open_outputs.txt w]
foreach line $listed {
    set name [string trim $line]
    if {![string match " *" $line] || [string first / $name] < 0} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        puts $open_outputs $name
    }
}
close $open_outputs

foreach clock [all_clocks] {
    puts [format "flat: clock %s, mean register arrival %.3f ns" [get_name $clock] [mean_clock_arrival $clock]]
}

# One line per side and group, which the judging script reads: the slack in
# ns, then the start and end points of the worst path.
set summary [open $reports/summary.txt w]
foreach side {max min} {
    foreach group $groups {
        set options [list -path_delay $side]
        if {$group ne "all"} {
            lappend options -path_group $group
        }
        report_checks {*}$options -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > $reports/${side}_$group.rpt

        set ends [find_timing_paths {*}$options -group_path_count 1]
        if {![llength $ends]} {
            puts $summary "$side $group none - -"
            continue
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        puts $summary [format "%s %s %.3f %s %s" $side $group [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}
close $summary

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
