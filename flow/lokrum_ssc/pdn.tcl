# ============================================================================
# pdn.tcl : lokrum_ssc power grid over the strip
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

# TopMetal2 straps run the length of the strip over the partitions too, and
# are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -spacing $top_strap_spacing -pitch $top_strap_pitch -offset $top_strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

# ----------------------------------------------------------------------------
# Corner-turn macros
# ----------------------------------------------------------------------------

# The macros stand upright, so their Metal4 supply pins run east to west
# under the TopMetal1 straps, which reach them by stacked vias. At a 25 um
# pitch every macro's 38.8 um of periphery supply pins meets a VDD strap.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE
add_pdn_connect -grid macros -layers [list Metal4 $strap_layer]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Vias alone join the TopMetal2 straps to the partitions' TopMetal1 pins.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
