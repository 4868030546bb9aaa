# ============================================================================
# metal_eco.tcl : release 1.6 spare rewiring on the routed top
# ============================================================================

set level_dir [file normalize $::env(LEVEL_DIR)]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl
source $level_dir/../eco/settings.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $level_dir/../common/timing.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set stage 8_eco

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The planner reads the start's own netlist and places, so its names are
# those of the database.
write_verilog $layout_dir/eco_start.v
write_def $layout_dir/eco_start.def
exec python3 $level_dir/eco_plan.py --netlist $layout_dir/eco_start.v \
    --def $layout_dir/eco_start.def --liberty $::env(CELL_LIB) --revision $eco_revision \
    --plan $layout_dir/eco_plan.tcl --report $layout_dir/eco_plan.txt >@ stdout
source $layout_dir/eco_plan.tcl

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set touched {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        puts "eco: net $name created"
    }
    return $net
}

proc find_pin {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $cell/$pin"
    }
    return $iterm
}

# A pin leaves its net, so the old net is rerouted too. Spare and revision
# cells and their tie nets are dont_touch, which is lifted for the move alone.
proc move_pin {cell pin name} {
    set iterm [find_pin $cell $pin]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set new [find_net $name]
    set objects [list $inst $new]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    set held {}
    foreach object $objects {
        lappend held [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $new
    foreach object $objects state $held {
        $object setDoNotTouch $state
    }
    lappend ::touched [$new getName]
    puts "eco: $cell/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $name"
}

global_route -start_incremental

foreach spare $eco_spares {
    lassign $spare cell master inputs output net
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: spare $cell is not a $master"
    }
    foreach {pin source} $inputs {
        move_pin $cell $pin $source
    }
    move_pin $cell $output $net
}

foreach move $eco_moves {
    move_pin {*}$move
}

foreach bit $eco_revision_moves {
    lassign $bit cell pin net tie tie_pin
    if {[[find_pin $tie $tie_pin] getNet] eq "NULL"} {
        move_pin $tie $tie_pin $net
    }
    move_pin $cell $pin $net
}

set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets rewired"
set sink [open $layout_dir/eco_nets.txt w]
puts $sink [join $touched \n]
close $sink

global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every other net is held as special while the router runs, so that it
# routes round their wires as fixed shapes. Left as ordinary nets, one was
# moved by a track to make room, and its mask shapes changed with it. The
# touched nets have no wire by now.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] nets held while the touched ones are routed"

# No diode may be added, so an antenna fault stops the stage.
detailed_route -output_drc $layout_dir/$stage.drc.rpt -or_seed $route_seed -verbose 1
foreach net $held {
    $net clearSpecial
}
detailed_route -check_only -output_drc $layout_dir/$stage.drc.rpt -verbose 1
set antennas [check_antennas -report_file $layout_dir/$stage.antenna.rpt]
puts "route: $antennas nets break the antenna rules"
if {$antennas > 0} {
    error "eco: $antennas nets break the antenna rules"
}

save_stage $stage
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

source $level_dir/parasitics.tcl
extract_routes $stage
report_clock_skew
report_stage $stage
