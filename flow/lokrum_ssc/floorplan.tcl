# ============================================================================
# floorplan.tcl : lokrum_ssc outline, partitions, macros, pins, scan
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl

read_verilog $::env(NETLIST)
link_design lokrum_ssc
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $level_dir/../common/tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Channels 0 to 3 from west to east, the eastern two mirrored so that every
# pin strip faces the top region.
set partitions [instances_of $partition_master]
if {[llength $partitions] != [llength $partition_x]} {
    error "floorplan: [llength $partitions] partitions for [llength $partition_x] places"
}

set partition_y [expr {$core_lly + $south_strip}]
set master [[ord::get_db] findMaster $partition_master]
set partition_width  [expr {[$master getWidth] / double($units)}]
set partition_height [expr {[$master getHeight] / double($units)}]

set corridor [expr {$core_ury - $partition_y - $partition_height}]
if {$corridor < $corridor_min} {
    error "floorplan: corridor of [format %.2f $corridor] um, under $corridor_min um"
}
puts "floorplan: partition $partition_width x $partition_height um, corridor [format %.2f $corridor] um"

set east_end [expr {[lindex $partition_x end] + $partition_width}]
if {$east_end > $core_urx} {
    error "floorplan: partitions end at $east_end um, past the core at $core_urx um"
}

foreach name $partitions x $partition_x orient $partition_orient {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Corner-turn macros
# ----------------------------------------------------------------------------

# Each pair faces its pin edges across macro_pair_gap: the lower one mirrored
# with its pins north, the upper one upright with its pins south.
set macros [instances_of $macro_master]
if {[llength $macros] != 2 * [llength $macro_pairs]} {
    error "floorplan: [llength $macros] macros for [llength $macro_pairs] pairs"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$master getWidth] / double($units)}]
set macro_height [expr {[$master getHeight] / double($units)}]
foreach {lower upper} $macros pair $macro_pairs {
    lassign $pair x y
    place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
    place_macro -macro_name $upper -orientation R0 -exact \
        -location [list $x [expr {$y + $macro_height + $macro_pair_gap}]]
    [$block findInst $lower] setPlacementStatus FIRM
    [$block findInst $upper] setPlacementStatus FIRM
}

cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Pin corners of the partitions
set corners {}
foreach x $partition_x orient $partition_orient {
    if {$orient eq "R0"} {
        lappend corners [list [expr {$x + $partition_width - $partition_pin_strip}] [expr {$x + $partition_width}]]
    } else {
        lappend corners [list $x [expr {$x + $partition_pin_strip}]]
    }
}

# Under a partition the south strip keeps cells only below its pin corner.
# No vertical signal layer crosses a partition, so logic placed elsewhere
# under it waited on detours of over 800 um, and its wires crowded the strip.
# The macro columns stand on the core's edge, and the strip under the logic
# between them is open.
foreach x $partition_x orient $partition_orient corner $corners {
    if {$orient eq "R0"} {
        create_blockage -region [list $x $core_lly [lindex $corner 0] $partition_y]
    } else {
        create_blockage -region [list [lindex $corner 1] $core_lly [expr {$x + $partition_width}] $partition_y]
    }
}

# The channels between partitions and macro columns carry the wires between
# the south strip, the region and the corridor, and keep no cells: with
# cells in them 7 % of the die was over capacity at global route.
set spans {}
foreach x $partition_x {
    lappend spans [list $x [expr {$x + $partition_width}]]
}
foreach pair $macro_pairs {
    set x [lindex $pair 0]
    lappend spans [list $x [expr {$x + $macro_width}]]
}
set spans [lsort -unique -real -index 0 $spans]
set partition_top [expr {$partition_y + $partition_height}]
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap_llx [lindex $left 1]
    set gap_urx [lindex $right 0]
    if {$gap_urx - $gap_llx <= $channel_width_max} {
        create_blockage -region [list $gap_llx $core_lly $gap_urx $partition_top]
    }
}

# The corridor over P0 and over P3, beyond their pin corners, is far from
# all that the top's logic talks to. Logic placed there sent its wires
# through the corridor over P1 and P2, which overflowed, so it keeps no
# cells. A partial blockage served worse: the placer filled it, and
# legalizing then moved cells by up to 800 um.
create_blockage -region [list $core_llx $partition_top [lindex $corners 0 0] $core_ury]
create_blockage -region [list [lindex $corners end 1] $partition_top $core_urx $core_ury]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each channel's sample ports lie on the south edge under its partition's pin
# corner, everything else on the north edge over the east half of the logic
# between the macro columns. The report logic follows the stream ports. With
# the ports over the west half it spilled over the west column, and its own
# wires filled the strip through which channels 0 and 1 reach the centre.
set sample_ports {}
foreach corner $corners channel {0 1 2 3} {
    set begin [expr {[lindex $corner 0] + $pin_edge_space}]
    set end   [expr {[lindex $corner 1] - $pin_edge_space}]
    set ports [get_ports smp${channel}_*]
    set_io_pin_constraint -pin_names $ports -region bottom:$begin-$end
    lappend sample_ports {*}$ports
}

set region_begin [expr {([lindex $macro_pairs 0 0] + $macro_width + [lindex $macro_pairs 2 0]) / 2.0}]
set region_end   [expr {[lindex $macro_pairs 2 0] - $pin_edge_space}]
set north_ports [lmap port [get_ports *] {
    expr {[lsearch -exact $sample_ports $port] >= 0 ? [continue] : $port}
}]
set_io_pin_constraint -pin_names $north_ports -region top:$region_begin-$region_end
place_pins -hor_layers $pin_layer_along -ver_layers $pin_layers_across

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_step swap
source $level_dir/scan.tcl

save_stage 1_floorplan
