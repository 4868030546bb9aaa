# ============================================================================
# functional_eco.tcl : lokrum_ssc test enable and revision ECO
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl
source $level_dir/../eco/test_enable.tcl
source $level_dir/parasitics.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Places of the start's cells, fill aside
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
set touched [dict create]

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------

foreach net [eco_rewire_test_enable] {
    dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Revision cone
# ----------------------------------------------------------------------------

# The ID's low bits reach the read-data register's bits 0 and 1. Their whole
# input cones come from the patched RTL's netlist, since its synthesis maps
# the rest of the design differently and no smaller part can be matched.
set id_registers {u_apb.apb_prdata[0] u_apb.apb_prdata[1]}
set cell_prefix  eco_id

set register_names {}
foreach register $id_registers {
    set prefix "[string map {[ \\[ ] \\]} $register]\$"
    set found {}
    foreach inst [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "eco: register $register matches [llength $found] cells"
    }
    lappend register_names [lindex $found 0]
}

set cone_file $layout_dir/8_eco.cone.tcl
set cone_arguments {}
foreach name $register_names {
    lappend cone_arguments --register $name
}
puts [exec python3 $level_dir/eco_cone.py --netlist $::env(ECO_NETLIST) --top lokrum_ssc \
    {*}$cone_arguments --prefix id_cone --out $cone_file]
source $cone_file

# A port's cone input takes the net behind the port's own buffer.
proc eco_source_net {source} {
    set block [ord::get_db_block]
    switch -- [lindex $source 0] {
        net {
            return [$block findNet "$::cell_prefix[lindex $source 1]"]
        }
        pin {
            set inst [$block findInst [lindex $source 1]]
            if {$inst eq "NULL"} {
                error "eco: cone input [lindex $source 1] is not in the layout"
            }
            return [[$inst findITerm [lindex $source 2]] getNet]
        }
        port {
            set net [[$block findBTerm [lindex $source 1]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm X] getNet]
                }
            }
            return $net
        }
        default {
            error "eco: cone input $source is not handled"
        }
    }
}

# Loads of a net, diodes aside
proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# New cells and nets
set new_cells {}
foreach entry $id_cone_cells {
    lassign $entry name master connections
    foreach {pin source} $connections {
        if {[lindex $source 0] eq "net" && [$block findNet "$cell_prefix[lindex $source 1]"] eq "NULL"} {
            odb::dbNet_create $block "$cell_prefix[lindex $source 1]"
        }
    }
}
foreach entry $id_cone_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] "$cell_prefix$name"]
    foreach {pin source} $connections {
        set net [eco_source_net $source]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lappend new_cells $inst
}

# A net that the new cells load past the kit's fanout limit gives them
# buffers of their own, each taking up to the limit.
set fanout_limit  8
set fanout_buffer sg13g2_buf_2
set fanout_number 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new_loads $iterm
        }
    }
    if {[llength $new_loads] == 0 || [eco_loads $net] <= $fanout_limit} {
        continue
    }
    for {set first 0} {$first < [llength $new_loads]} {incr first $fanout_limit} {
        set buffer [odb::dbInst_create $block [$db findMaster $fanout_buffer] "${cell_prefix}_fanout$fanout_number"]
        set fanout_net [odb::dbNet_create $block "${cell_prefix}_fanout${fanout_number}_net"]
        foreach iterm [lrange $new_loads $first [expr {$first + $fanout_limit - 1}]] {
            $iterm disconnect
            $iterm connect $fanout_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $fanout_net
        dict set touched [$fanout_net getName] 1
        lappend new_cells $buffer
        incr fanout_number
    }
    puts "eco: [llength $new_loads] new loads of $name moved behind buffers, [eco_loads $net] loads left"
    if {[eco_loads $net] > $fanout_limit} {
        error "eco: $name keeps [eco_loads $net] loads"
    }
}

# Registers to the new cones
set old_nets {}
foreach entry $id_cone_sinks {
    lassign $entry name pin source
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_source_net $source]
}

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------

# A cell goes once none of its outputs has a load, diodes aside. Its diodes
# go with it, and the nets that fed it are routed again.
set removed {}
set stack $old_nets
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[eco_loads $net] > 0} {
        continue
    }
    set driver [eco_driver $net]
    set feeds {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_*gcp* $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend feeds [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        lappend removed "[$diode getName] [[$diode getMaster] getName]"
        odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach feed $feeds {
        dict set touched [$feed getName] 1
        lappend stack $feed
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets, taken
# again as its neighbours get places, and is legalized into free sites with
# every other cell locked.
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$xs eq {}} {
            lappend waiting $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {$unplaced ne {}} {
    error "eco: [llength $unplaced] new cells have no placed neighbour"
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [$inst isFixed] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
        incr moved
    }
}
if {$moved > 0} {
    error "eco: $moved cells of the start moved"
}

source $level_dir/../common/supplies.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental -verbose

puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [dict size $touched] nets routed again ($destroyed with wires)"
set sink [open $layout_dir/8_eco.removed.txt w]
foreach entry [lsort $removed] {
    puts "eco: removed $entry"
    puts $sink [lindex $entry 0]
}
close $sink

detailed_route -output_drc $layout_dir/8_eco.drc.rpt -or_seed $route_seed -verbose 1
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $layout_dir/8_eco.drc.rpt -or_seed $route_seed -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and final layout
# ----------------------------------------------------------------------------

filler_placement $fill_cells
source $level_dir/../common/supplies.tcl
check_placement

detailed_route -check_only -output_drc $layout_dir/8_eco.drc.rpt -verbose 1
set antennas [check_antennas -report_file $layout_dir/8_eco.antenna.rpt]
puts "route: $antennas nets break the antenna rules"

save_stage 8_eco
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

extract_routes 8_eco
report_clock_skew
report_stage 8_eco
