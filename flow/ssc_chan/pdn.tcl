# ============================================================================
# pdn.tcl : ssc_chan power grid and supply pins
# ============================================================================

set level_dir [file dirname [file normalize [info script]]]
source $level_dir/../common/open.tcl
source $level_dir/settings.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

source $level_dir/../common/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins, which the top's
# TopMetal2 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# Metal5 mesh
# ----------------------------------------------------------------------------

# A grid of its own, because the rails run along the Metal5 straps and the
# grid builder would otherwise look for vias between them.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer $mesh_layer -width $mesh_width \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with GROUND
add_pdn_connect -grid mesh -layers [list $mesh_layer $strap_layer]

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

lassign [supply_pin_runs $macro_master $bank_pin_layer $bank_pin_distance $bank_strap_pitch] \
    bank_pin_width bank_runs

define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE
foreach run $bank_runs {
    lassign $run offset count
    add_pdn_stripe -grid banks -layer $mesh_layer -width $bank_pin_width \
        -spacing [expr {$bank_pin_distance - $bank_pin_width}] -pitch $bank_strap_pitch \
        -offset $offset -number_of_straps $count -starts_with POWER
}
add_pdn_connect -grid banks -layers [list $bank_pin_layer $mesh_layer]
add_pdn_connect -grid banks -layers [list $mesh_layer $strap_layer]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
