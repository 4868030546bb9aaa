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
# Metal5 mesh
# ----------------------------------------------------------------------------

# The mesh is built over the whole core and cut back to the top region, the
# room between P1 and P2, afterwards.

define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer $mesh_layer -width $mesh_width \
    -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with GROUND
add_pdn_connect -grid mesh -layers [list $mesh_layer $strap_layer]

# ----------------------------------------------------------------------------
# Corner-turn macros
# ----------------------------------------------------------------------------

# The macros stand upright, so their Metal4 supply pins run east to west and
# take Metal5 straps along every second pair, as the banks' pins do.
lassign [supply_pin_runs $macro_master $macro_pin_layer $macro_pin_distance $macro_strap_pitch] \
    macro_pin_width macro_runs

define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE
foreach run $macro_runs {
    lassign $run offset count
    add_pdn_stripe -grid macros -layer $mesh_layer -width $macro_pin_width \
        -spacing [expr {$macro_pin_distance - $macro_pin_width}] -pitch $macro_strap_pitch \
        -offset $offset -number_of_straps $count -starts_with POWER
}
add_pdn_connect -grid macros -layers [list $macro_pin_layer $mesh_layer]
add_pdn_connect -grid macros -layers [list $mesh_layer $strap_layer]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Vias alone join the TopMetal2 straps to the partitions' TopMetal1 pins.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Mesh cut back to the top region
# ----------------------------------------------------------------------------

# Outside the top region the mesh would only cross the corridors and the
# south strip, which hold almost no cells and whose Metal5 tracks carry the
# outer channels' buses. Above the partitions' north edge those buses turn
# into the top region and meet the north ports, and a strap there left global
# routing three gcell edges over. Its straps and their TopMetal1 vias there
# go, and the via stacks down to the rails stay.
set block [ord::get_db_block]
set units [$block getDefUnits]
set partition_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend partition_edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set partition_edges [lsort -integer -index 0 $partition_edges]
set region_west  [lindex $partition_edges 1 1]
set region_east  [lindex $partition_edges 2 0]
set region_south [lindex $partition_edges 0 2]
set region_north [lindex $partition_edges 0 3]
set mesh_height [expr {round($mesh_width * $units)}]
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getDY] != $mesh_height} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getTopLayer] getName] ne $strap_layer} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ne $mesh_layer} {
                continue
            }
            set west [$box xMin]
            set east [$box xMax]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$east <= $region_west || $west >= $region_east ||
                $middle < $region_south || $middle > $region_north} {
                odb::dbSBox_destroy $box
                incr removed
            } elseif {![$box isVia] && ($west < $region_west || $east > $region_east)} {
                odb::dbSBox_create $swire [$box getTechLayer]                     [expr {max($west, $region_west)}] [$box yMin]                     [expr {min($east, $region_east)}] [$box yMax] [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "pdn: $removed mesh shapes outside the top region cut"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
