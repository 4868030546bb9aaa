# ============================================================================
# eco.tcl : lokrum_ssc timing ECO on the routed top
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

source $level_dir/parasitics.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell and net records
# ----------------------------------------------------------------------------

# A cell's record holds its master, place and nets, so that a resize, a move
# or a swap of pins each marks it as changed.
proc cell_record {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend record [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set cells [$inst getName] $record
    }
    return $cells
}

proc net_record {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 150 ps at the typical corner, which the layout
# does not load. The kit's buffers switch about 1.55 times slower at the slow
# corner, so 150 ps there reads as 230 ps. The ECO holds clock nets to 200 ps
# at the slow corner to leave room for the wires.
set clock_slew_limit 0.200

# Tree buffers, found by their output nets' signal type, whose net has a pin
# over the limit at any loaded corner. Those already at the largest tree
# buffer are only counted, since they would need their load split.
proc slow_clock_drivers {limit} {
    set drivers {}
    set largest 0
    foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
        set master [get_property $cell ref_name]
        if {[lsearch -exact $::clock_buffers $master] < 0} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set net [[[sta::sta_to_db_inst $cell] findITerm [get_property $output lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[worst_net_slew $output] <= $limit} continue
        if {$master eq [lindex $::clock_buffers end]} {
            incr largest
        } else {
            lappend drivers $cell
        }
    }
    puts "eco: [llength $drivers] clock nets over the slew limit, $largest more at the largest buffer"
    return $drivers
}

proc worst_net_slew {output} {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Each driver takes the smallest larger tree buffer that brings its net
# under the limit, or the largest one.
proc upsize_clock_drivers {drivers limit} {
    foreach cell $drivers {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set before [worst_net_slew $output]
        foreach larger [lrange $::clock_buffers [expr {[lsearch -exact $::clock_buffers $master] + 1}] end] {
            replace_cell $cell $larger
            if {[worst_net_slew $output] <= $limit} break
        }
        puts [format "eco: clock driver %s %s to %s, slew %.0f to %.0f ps" $name $master \
            [get_property $cell ref_name] [expr {$before * 1e3}] [expr {[worst_net_slew $output] * 1e3}]]
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set added 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_routes 6_1_eco.round
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    set slow_clocks [slow_clock_drivers $clock_slew_limit]
    puts [format "eco: round %d starts at setup %+.3f ns, hold %+.3f ns" $round $setup $hold]
    if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && [llength $slow_clocks] == 0} break

    set cells_before [cell_record]
    set nets_before  [net_record]

    global_route -start_incremental
    upsize_clock_drivers $slow_clocks $clock_slew_limit
    repair_timing -setup -setup_margin $eco_setup_margin

    # A register that still takes an SRAM's read data late gets its clock one
    # buffer later, a move that the setup repair does not make, where the
    # paths that it launches can spare the time. Hold repair follows.
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set launch [get_cells -of_objects [get_property $path startpoint]]
        if {[get_property $launch ref_name] ne $macro_master} continue
        set register [get_cells -of_objects [get_property $path endpoint]]
        set spare 1e30
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            set spare [expr {min($spare, [get_property $pin slack_max])}]
        }
        if {$spare < $skew_spare} continue
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                insert_buffer -load_pins $pin -buffer_cell $skew_buffer \
                    -buffer_name skew_buffer -net_name skew_net
                puts "eco: clock of [get_full_name $register] delayed by one $skew_buffer"
            }
        }
    }

    repair_timing -hold -hold_margin $eco_hold_margin

    # Legal placement of the new and resized cells alone
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Touched nets: new ones, those whose pin count changed, and those of a
    # changed cell
    set cells_after [cell_record]
    set touched [dict create]
    dict for {name net_pins} [net_record] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $net_pins} {
            dict set touched $name 1
        }
    }
    set changed 0
    dict for {name record} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $record} continue
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set new_cells [expr {[dict size $cells_after] - [dict size $cells_before]}]
    incr added $new_cells

    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: round $round changed $changed cells ($new_cells added), rerouted [dict size $touched] nets ($destroyed with wires)"

    # A round that changes nothing ends the ECO, since a route over the same
    # wires only moves them.
    global_route -end_incremental -verbose
    if {$changed == 0 && [dict size $touched] == 0} break
    detailed_route -output_drc $layout_dir/6_1_eco.drc.rpt -or_seed $route_seed -verbose 1
}
puts "eco: $added cells added in all"

# ----------------------------------------------------------------------------
# Final route and reports
# ----------------------------------------------------------------------------

# Decoupling cells take the free sites that the rounds left, ahead of the
# last route, which routes around them.
source $level_dir/../common/decaps.tcl
insert_decaps $decap_target $decap_cells

# A route over the finished wires gives the stage its own report of markers.
detailed_route -output_drc $layout_dir/6_1_eco.drc.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $layout_dir/6_1_eco.antenna.rpt]
puts "route: $antennas nets break the antenna rules"
save_stage 6_1_eco

extract_routes 6_1_eco
report_stage 6_1_eco
