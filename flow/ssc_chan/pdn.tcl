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
# Bank grid
# ----------------------------------------------------------------------------

# The banks' Metal4 supply pins run across the TopMetal1 straps, which reach
# them by stacked vias.
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE
add_pdn_connect -grid banks -layers [list $bank_pin_layer $strap_layer]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
