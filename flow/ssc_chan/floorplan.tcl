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

# Bank 0 lies along the north edge with its pins facing south, bank 1 along
# the south edge mirrored, so that both pin edges face the logic between them.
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

foreach inst $banks {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    set height [expr {[[$inst getMaster] getHeight] / double($units)}]
    if {[string match $bank_north $plain]} {
        place_macro -macro_name $name -orientation R0 -exact \
            -location [list $core_llx [expr {$core_ury - $height}]]
    } elseif {[string match $bank_south $plain]} {
        place_macro -macro_name $name -orientation MX -exact \
            -location [list $core_llx $core_lly]
    } else {
        error "floorplan: $name matches neither bank pattern"
    }
    $inst setPlacementStatus FIRM
}

set logic_height [expr {$core_height - 2 * $height}]
if {$logic_height < 2 * $bank_halo_y} {
    error "floorplan: no room between the banks ($logic_height um)"
}
puts "floorplan: logic [format %.2f $logic_height] um between the banks"

cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# ----------------------------------------------------------------------------
# Pin strip
# ----------------------------------------------------------------------------

# Beside the banks the strip carries every pin's wire, so cells fill it only
# partly there.
foreach inst $banks {
    set box [$inst getBBox]
    create_blockage -max_density $pin_strip_density -region [list \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMin] / double($units)}] \
        $core_urx [expr {[$box yMax] / double($units)}]]
}

# Pins stand only on the north and south edges of the pin strip at the east
# side, none on the edges that face a neighbouring partition.
set strip_begin [expr {$core_urx - $pin_strip_width + $pin_edge_space}]
set strip_end   [expr {$core_urx - $pin_edge_space}]

set south_ports [get_ports $pin_south_ports]
set north_ports [lmap port [get_ports *] {
    expr {[lsearch -exact $south_ports $port] >= 0 ? [continue] : $port}
}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$strip_begin-$strip_end
set_io_pin_constraint -pin_names $north_ports -region top:$strip_begin-$strip_end
place_pins -hor_layers $pin_layer_along -ver_layers $pin_layers_across

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_step swap
source $level_dir/scan.tcl

save_stage 1_floorplan
