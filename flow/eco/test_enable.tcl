# ============================================================================
# test_enable.tcl : clock gates' test enable taken from scan_en alone
# ============================================================================

source [file dirname [info script]]/../common/scan.tcl

# Buffers and inverters that repair and the scan enable's tree put on a net
set eco_pass_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The port behind a net, through buffers and inverters, as {port inversions}
proc eco_port_behind {net} {
    set inversions 0
    while 1 {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![matches_any $master $::eco_pass_masters]} {
            return [list "" $inversions]
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The one cell that drives every clock gate's SCE pin through buffers and
# inverters. Each path must invert an even number of times.
proc eco_test_enable_cell {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set net [[$inst findITerm SCE] getNet]
        set inversions 0
        while 1 {
            set driver [eco_driver $net]
            if {$driver eq "NULL"} {
                error "eco: SCE of [$inst getName] has no driving cell"
            }
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {![matches_any $master $::eco_pass_masters]} {
                break
            }
            if {[string match sg13g2_inv_* $master]} {
                incr inversions
            }
            set net [[$source findITerm A] getNet]
        }
        if {$inversions % 2} {
            error "eco: SCE of [$inst getName] is inverted behind [$source getName]"
        }
        dict incr cells [$source getName]
    }
    if {[dict size $cells] != 1} {
        error "eco: the $gates clock gates' test enables come from [dict size $cells] cells: [dict keys $cells]"
    }
    set name [lindex [dict keys $cells] 0]
    return [list [$block findInst $name] $gates]
}

# Rewires the test enable's OR so that both its inputs take scan_en. Returns
# the nets whose pins changed.
proc eco_rewire_test_enable {} {
    lassign [eco_test_enable_cell] cell gates
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_or2_* $master]} {
        error "eco: the test enable comes from [$cell getName] ($master), not a two-input OR"
    }
    set scan_input ""
    set mode_input ""
    foreach pin {A B} {
        set iterm [$cell findITerm $pin]
        lassign [eco_port_behind [$iterm getNet]] port inversions
        if {$inversions % 2} {
            error "eco: input $pin of [$cell getName] inverts $port"
        }
        switch -- $port {
            scan_en   { set scan_input $iterm }
            test_mode { set mode_input $iterm }
            default   { error "eco: input $pin of [$cell getName] comes from '$port'" }
        }
    }
    if {$scan_input eq "" || $mode_input eq ""} {
        error "eco: [$cell getName] does not combine scan_en and test_mode"
    }

    set scan_net [$scan_input getNet]
    set mode_net [$mode_input getNet]
    set mode_name [$mode_net getName]
    $mode_input disconnect
    $mode_input connect $scan_net
    puts [format "eco: test enable of %d clock gates from %s (%s): pin %s moved from %s (test_mode) to %s (scan_en)" \
        $gates [$cell getName] $master [[$mode_input getMTerm] getName] $mode_name [$scan_net getName]]

    # A net left with its driver alone goes, and the driver's output stays
    # open, so that no net is left without wires.
    set loads [expr {[llength [$mode_net getITerms]] - 1 + [llength [$mode_net getBTerms]]}]
    if {$loads == 0} {
        set driver [eco_driver $mode_net]
        $driver disconnect
        odb::dbNet_destroy $mode_net
        puts "eco: $mode_name had no other load and was removed, [[$driver getInst] getName] output left open"
        return [list $scan_net]
    }
    return [list $scan_net $mode_net]
}
