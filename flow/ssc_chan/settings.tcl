# ============================================================================
# settings.tcl : ssc_chan layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization is the standard-cell area after the scan swap over the core
# left to standard cells, the core less the banks. The banks stand upright
# along the west and east edges, pins facing each other across the column of
# logic between them, so the width is two banks and that column:
#
#   core width  = 191.34 + 293.16 + 191.34                 675.84 um (1408 sites)
#   core height = 286 rows of 3.78 um                     1081.08 um
#   banks, 2 x 191.34 x 784.48 (turned upright)            300,205 um2
#   room = 675.84 x 1081.08 - 300,205                      430,431 um2
#   standard cells after the swap (release 1.3 netlist)    288,800 um2
#   utilization                                            67.1 %
#
# Release 1.4 starts above the 63 % of releases 1.0 to 1.3 (core 695.04 x
# 1092.42 um), because the die must come to 6.6 mm2. The column is 19.2 um
# narrower and the band under the banks three rows lower. With the column
# 24 um narrower and four rows fewer (68.6 %), global routing left a Metal2
# edge over in the column beside bank 1, where routing already peaked.
#
# The banks meet the north edge of the core. Below them lies a band of
# 296.60 um across the whole width for the input, block register and tree,
# and the accumulators follow the banks' pin edges up the column between them
# to the dump register under the north pins.
#
# The die adds one row at the north and south and 2.40 um at the sides, so
# its width (680.64 um) stays a multiple of the 0.48 um site. Die 680.64 x
# 1088.64 um, 740,972 um2.
set core_width          675.84
set core_height         1081.08
set margin_x            2.40
set margin_y            3.78

set macro_master        RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_west           {*g_bank\[0\]*}
set bank_east           {*g_bank\[1\]*}
set bank_west_orient    R90
set bank_east_orient    MXR90

# The halo is widest along the pin edges, which now face east and west.
set bank_halo_x         7.68
set bank_halo_y         3.78

# Pins stand on the north and south edges over the column between the banks.
# The sample pins keep to the middle of the south edge, where the top opens
# its south strip for their port buffers and nothing else.
set pin_edge_space      3.84
set pin_south_ports     {smp_*}
set pin_south_width     60.0
set pin_layers_across   {Metal2 Metal4}
set pin_layer_along     Metal3

# The clock pin stands alone in the middle of the north pins, with no other
# pin and no cell within 10 um, so that the top's clock wire reaches it with
# the tree's double spacing.
set clock_pin_layer     Metal4
set clock_pin_size      {0.80 1.20}
set clock_pin_clearance 10.0
set clock_keepout_depth 12.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flop_masters        {sg13g2_dfrbpq_* sg13g2_dfrbp_*}
set scan_master         sg13g2_sdfrbpq_1
set scan_inverter       sg13g2_inv_1
set scan_buffer         sg13g2_buf_2
set scan_plan           {{clk 4 {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
                                {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}}
set sync_first_stages   {*meta*}
set scan_strip          20.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the partition's supply pins and reach the rails by
# stacked vias. They stay narrow, since each via stack down to Metal1 closes
# tracks on every layer beneath.
set rail_width          0.44
set strap_layer         TopMetal1
set strap_width         2.40
set strap_spacing       22.60
set strap_pitch         50.00
set strap_offset        10.00

# Metal5 straps join the TopMetal1 straps into a mesh over the logic. A pair
# repeats every 14 rows, so that the VSS strap lies centred on a VSS rail and
# the VDD strap seven rows above on a VDD rail, and no TopMetal1 via stack
# down to a rail passes through a strap of the other net. Offsets are to the
# strap's centre.
set mesh_layer          Metal5
set mesh_width          1.80
set mesh_pitch          52.92
set mesh_offset         7.56

# Turned upright, the banks' Metal4 supply pins run east to west, so Metal5
# straps lie on every second pair of them, as wide as the pins, and join them
# by vias along the whole overlap. The runs are read from the bank's own pins.
set bank_pin_layer      Metal4
set bank_pin_distance   5.62
set bank_strap_pitch    22.48

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers       Metal2-Metal5
set place_density       0.60
set utilization_band    {0.665 0.68}

# Reset nets get buffer trees planned by place before any repair, each
# buffer driving at most the kit's fanout limit of 8. The leaves drive eight
# reset pins within a few tens of um and take the small buffer, the levels
# above span more and take larger ones.
set reset_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set reset_fanout        8

# Spare modules go in after the timing repair, before the clock tree. A
# module's content and the regions' grids are derived in the specification,
# so that every point of a region lies within spare_spacing of a module's
# centre and every register within spare_reach of a spare flop. The column's
# two files of modules stand 73 um from the banks' pin faces.
set spare_module {
    sg13g2_inv_2        2
    sg13g2_buf_2        1
    sg13g2_nand2_1      2
    sg13g2_nor2_1       2
    sg13g2_a21oi_1      1
    sg13g2_o21ai_1      1
    sg13g2_mux2_1       1
    sg13g2_xor2_1       1
    sg13g2_sdfrbpq_1    2
}
set spare_tie           sg13g2_tielo
set spare_tie_fanout    8
set spare_spacing       140
set spare_reach         160

# Region, box in um (x0 y0 x1 y1), columns and rows of modules
set spare_regions {
    band     2.40  3.78 678.24  300.38  4 3
    column 193.74 300.38 486.90 1084.86 2 6
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves of eight at most, as the kit's fanout limit of 8 binds clock nets.
# The tree is built of the two smallest buffers, with one buf_8 at the root.
# With buf_8 and buf_16 offered, most gated subtrees of the sign tree and the
# accumulators were built of them, and the tree took 2.7 mW against 2.1 mW,
# for 0.17 ns less insertion delay.
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4}
set clock_root_buffer   sg13g2_buf_8
set clock_leaf_buffer   sg13g2_buf_4
set clock_leaf_size     8
set clock_leaf_span     60
set hold_margin         0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Turned upright, the partition carries most of its wiring north and south,
# from the input band up the column to the accumulators and the dump pins.
# At 0.60 on Metal2 and 0.15 on Metal4 the vertical layers were half full
# and a few gcell edges overflowed, while Metal5 was a tenth full. With the
# spare modules in the column, 0.45 on Metal2 left one edge of the column a
# track over, with free tracks under it, so Metal2 is offered 3% more.
set route_adjustments   {Metal2 0.42 Metal3 0.40 Metal4 0.10 Metal5 0.15}
set route_timed_share   0

# The router's rounds against overflow run to their limit rather than stop
# once two rounds gain little, which left the last few edges over.
set route_iterations    100
set clock_layers        Metal3-Metal5
set antenna_cell        sg13g2_antennanp
set antenna_margin      30

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

set route_seed          0

# Decoupling cells go in before the detailed route, which keeps them clean
# of M1.b, and plain fill cells take the sites left after it. Capacitance in
# pF per cell at the typical corner. The target is more than the free sites
# hold, so every gap of four sites or more takes one, about 180 pF.
set decap_cells         {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target        250
set decap_stage         6_detail
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
