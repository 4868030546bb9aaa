# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every flop that matches one of flop_patterns is rebuilt as scan_master under
# its own name, its scan enable on the net of enable_port. A flop whose Q_N is
# used gets an inverter on Q, since the scan flop has Q alone.
proc swap_scan_flops {flop_patterns scan_master_name inverter_name enable_port} {
    set db            [ord::get_db]
    set block         [ord::get_db_block]
    set scan_master   [$db findMaster $scan_master_name]
    set inverter      [$db findMaster $inverter_name]
    set enable_net    [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[matches_any [[$inst getMaster] getName] $flop_patterns]} {
            lappend flops $inst
        }
    }

    set inverted 0
    foreach inst $flops {
        set name [$inst getName]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D RESET_B Q} {
            if {[dict exists $nets $pin]} {
                [$flop findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$flop findITerm SCE] connect $enable_net

        if {[dict exists $nets Q_N]} {
            if {![dict exists $nets Q]} {
                dict set nets Q [odb::dbNet_create $block ${name}_q]
                [$flop findITerm Q] connect [dict get $nets Q]
            }
            set cell [odb::dbInst_create $block $inverter ${name}_qn]
            [$cell findITerm A] connect [dict get $nets Q]
            [$cell findITerm Y] connect [dict get $nets Q_N]
            incr inverted
        }
    }
    puts "scan: [llength $flops] flops swapped to $scan_master_name, $inverted with an inverter on Q_N"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Flops of one clock in serpentine order: bands of equal count from south to
# north, one a chain, and within a band strips of strip_height, walked east
# and west in turn.
proc order_scan_flops {flops chain_count strip_height} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set strip [expr {round($strip_height * [[ord::get_db_block] getDbUnitsPerMicron])}]

    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set band  [lrange $placed $first $last]
        set base  [lindex $band 0 2]

        set keyed {}
        foreach entry $band {
            lassign $entry inst x y
            set row [expr {($y - $base) / $strip}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set order {}
        foreach entry $keyed {
            lappend order [lindex $entry 0]
        }
        lappend chains $order
    }
    return $chains
}

# The port's net loses its driver, which is removed with any tie cell left
# without loads, and gets a buffer from source_net instead.
proc drive_port_from {port_name source_net buffer_master} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]

    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
            set loads [$net getITerms]
            if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
            set tie [[lindex $loads 0] getInst]
            if {[string match *tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master ${port_name}_scan_buffer]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $port_net
}

# One entry of plan: clock name, chain count, scan_in and scan_out port names
# in chain order. A chain never ends on a flop that matches sync_patterns (a
# synchronizer's first stage): such a flop is moved forward in its chain.
proc stitch_scan_chains {plan scan_master_name buffer_name sync_patterns strip_height} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set buffer [$db findMaster $buffer_name]

    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_master_name} continue
        set clocks {}
        foreach clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {
            lappend clocks [get_property $clock name]
        }
        if {[llength $clocks] != 1} {
            error "scan: [$inst getName] is clocked by {$clocks}, not one clock"
        }
        dict lappend by_clock [lindex $clocks 0] $inst
    }

    set planned {}
    foreach entry $plan {
        lassign $entry clock chain_count inputs outputs
        lappend planned $clock
        if {![dict exists $by_clock $clock]} {
            error "scan: no scan flop on clock $clock"
        }
        set chains [order_scan_flops [dict get $by_clock $clock] $chain_count $strip_height]

        foreach order $chains input $inputs output $outputs {
            if {[matches_any [[lindex $order end] getName] $sync_patterns]} {
                set index [expr {[llength $order] - 2}]
                while {$index >= 0 && [matches_any [[lindex $order $index] getName] $sync_patterns]} {
                    incr index -1
                }
                if {$index < 0} {
                    error "scan: chain $input holds only synchronizer first stages"
                }
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
            }

            set previous [[$block findBTerm $input] getNet]
            foreach flop $order {
                [$flop findITerm SCD] connect $previous
                set q [$flop findITerm Q]
                if {[$q getNet] eq "NULL"} {
                    $q connect [odb::dbNet_create $block [$flop getName]_scan_q]
                }
                set previous [$q getNet]
            }
            drive_port_from $output $previous $buffer
            puts "scan: chain $input -> $output on $clock, [llength $order] flops"
        }
    }

    foreach clock [dict keys $by_clock] {
        if {$clock ni $planned} {
            error "scan: flops on clock $clock are in no chain"
        }
    }
}
