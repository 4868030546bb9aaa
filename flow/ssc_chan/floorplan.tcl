# ============================================================================
# floorplan.tcl : ssc_chan outline, banks, pins and scan flops
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl

read_verilog $::env(NETLIST)
link_design ssc_chan
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $level_dir/../common/tracks.tcl

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Both banks stand upright against the north edge of the core, bank 0 on the
# west with its pins facing east and bank 1 on the east with its pins facing
# west, so that both pin edges face the column between them and a data bit
# sits at the same height in both.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend banks $inst
    }
}
if {[llength $banks] != 2} {
    error "floorplan: [llength $banks] instances of $macro_master, expected 2"
}

set master [[ord::get_db] findMaster $macro_master]
set bank_width  [expr {[$master getHeight] / double($units)}]
set bank_height [expr {[$master getWidth] / double($units)}]
set bank_y      [expr {$core_ury - $bank_height}]

foreach inst $banks {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[string match $bank_west $plain]} {
        place_macro -macro_name $name -orientation $bank_west_orient -exact \
            -location [list $core_llx $bank_y]
    } elseif {[string match $bank_east $plain]} {
        place_macro -macro_name $name -orientation $bank_east_orient -exact \
            -location [list [expr {$core_urx - $bank_width}] $bank_y]
    } else {
        error "floorplan: $name matches neither bank pattern"
    }
    $inst setPlacementStatus FIRM
}

set column_begin [expr {$core_llx + $bank_width}]
set column_end   [expr {$core_urx - $bank_width}]
if {$column_end - $column_begin < 4 * $bank_halo_x} {
    error "floorplan: no room between the banks"
}
puts "floorplan: column [format %.2f [expr {$column_end - $column_begin}]] um between the banks,\
    band [format %.2f [expr {$bank_y - $core_lly}]] um under them"

cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Samples on the south edge, everything else on the north edge, both over the
# column between the banks. No pin faces a neighbouring partition.
set pins_begin [expr {$column_begin + $bank_halo_x + $pin_edge_space}]
set pins_end   [expr {$column_end - $bank_halo_x - $pin_edge_space}]

set south_ports [get_ports $pin_south_ports]
set clock_port  [get_ports clk]
set north_ports [lmap port [get_ports *] {
    expr {[lsearch -exact [concat $south_ports $clock_port] $port] >= 0 ? [continue] : $port}
}]
set south_begin [expr {($column_begin + $column_end - $pin_south_width) / 2.0}]
set south_end   [expr {$south_begin + $pin_south_width}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_begin-$south_end
set_io_pin_constraint -pin_names $north_ports -region top:$pins_begin-$pins_end

# Clock pin on a Metal4 track (0.48 um) in the middle of the north pins
set clock_x [expr {round(($pins_begin + $pins_end) / 2.0 / 0.48) * 0.48}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x $die_ury] \
    -pin_size $clock_pin_size -force_to_die_boundary
set clock_keepout [expr {$clock_x - $clock_pin_clearance}]-[expr {$clock_x + $clock_pin_clearance}]
place_pins -hor_layers $pin_layer_along -ver_layers $pin_layers_across -exclude top:$clock_keepout

# No cell under the clock pin either, so that no port buffer and no other
# pin's wire takes the tracks of the gcell that the top's clock wire ends in.
create_blockage -region [list [expr {$clock_x - $clock_pin_clearance}] [expr {$core_ury - $clock_keepout_depth}] \
                              [expr {$clock_x + $clock_pin_clearance}] $core_ury]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_step swap
source $level_dir/scan.tcl

save_stage 1_floorplan
