# ============================================================================
# settings.tcl : lokrum_ssc layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization is the standard-cell area after the scan swap over the core
# left to standard cells: the core less the partitions and macros, less the
# placement blockages (the south strip under the partitions, the channels
# and the corridor beyond the outer pin corners). At 63 % from the
# synthesized netlist:
#
#   standard cells after the swap, 55,830                 1,288,349 um2
#   room at 63 %, 1,288,349 / 0.63                        2,044,998 um2
#   partitions, 4 x 879.36 x 903.42                       3,177,726 um2
#   corner-turn macros, 8 x 784.48 x 191.34               1,200,819 um2
#   south strip under the partitions and channels           252,552 um2
#   corridor over P0 and P3 beyond their pin corners       184,976 um2
#   core = 2,044,767 + 4,816,073 (at the width below)     6,860,840 um2
#
# The height is fixed by the partitions, so the room comes from the width of
# the logic between the macro columns. Heights from south to north, in rows
# of 3.78 um:
#
#   margin                                      3.78
#   south strip, sample port buffers           26.46     y =   30.24, under the partitions
#   partitions                                903.42
#   corridor                                  117.18     (at least 115)
#   margin                                      3.78
#   die height                               1054.62 um  (277 rows in the core)
#
# The macro columns stand on the core's south edge, each two pairs of a
# mirrored macro (pins north), 70 um and an upright one (pins south):
#
#   pair 0                                    452.68     y =    3.78
#   back to back                                7.56
#   pair 1                                    452.68     y =  464.02
#   logic above the columns                   134.14     to the core top at 1050.84
#
# Widths from west to east, partitions and columns on the 0.48 um site grid:
#
#   margin                                      2.40
#   P0                                        879.36     x =    2.40
#   channel                                    30.24
#   P1                                        879.36     x =  912.00
#   top region                               2974.56     x = 1791.36 to 4765.92
#     channel                                 60.48
#     west column (channels 0 and 1)         784.48      x = 1851.84
#     logic between the columns             1284.32
#     east column (channels 3 and 2)         784.48      x = 3920.64
#     channel                                 60.80
#   P2, mirrored                              879.36     x = 4765.92
#   channel                                    30.24
#   P3, mirrored                              879.36     x = 5675.52
#   margin                                      2.40
#   die width                                6557.28 um
#
# The room is then 2,044,767 um2, 63.0 %, and the die 6557.28 x 1054.62 um,
# 6,915,439 um2, 6.2 times as long as tall. The height is that of a
# partition, whose banks fix its width, and the top's cells, over twice the
# plan's, set the length. The halos take another 96,551 um2 of rows, so the
# rows themselves are 66.1 % full.
set die_width           6557.28
set die_height          1054.62
set margin_x            2.40
set margin_y            3.78
set south_strip         26.46
set corridor_min        115.0

set partition_master    ssc_chan
set partition_x         {2.40 912.00 4765.92 5675.52}
set partition_orient    {R0 R0 MY MY}
set partition_pin_strip 90.08

set macro_master        RM_IHPSG13_1P_512x64_c2_bm_bist

# The pairs take the channels in the order of their instance names. On the
# east the upper pair comes first, so that in each column the upper pair,
# nearest the corridor, serves the partition next to it, whose bus then
# stays short. The wide channels beside the columns carry both partitions'
# buses down to the pairs and keep no cells.
set macro_pairs         {{1851.84 3.78} {1851.84 464.02} {3920.64 464.02} {3920.64 3.78}}
set macro_pair_gap      70.0
set macro_halo          {4.80 7.56}
set channel_width_max   70.0

set pin_edge_space      3.84
set pin_layers_across   {Metal2 Metal4}
set pin_layer_along     Metal3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flop_masters        {sg13g2_dfrbpq_* sg13g2_dfrbp_*}
set scan_master         sg13g2_sdfrbpq_1
set scan_inverter       sg13g2_inv_1
set scan_buffer         sg13g2_buf_2
set scan_plan           {{clk  7 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
                                 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}}
                         {pclk 1 {scan_in[7]} {scan_out[7]}}}
set sync_first_stages   {*meta*}
set scan_strip          20.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal2 straps wider than 5 um keep 5 um apart over parallel runs of
# 50 um (TM2.bR): each pair of 8 um straps is 6 um apart, and the first pair
# lies in the south strip, where the partitions cut the TopMetal1 straps.
#
# The top's cells are dense, and its TopMetal1 straps come at twice the
# partition's rate: at a 50 um pitch the grid dropped 1.49 % (133 mW, default
# activity, kit resistances), at 25 um 0.60 %.
set rail_width          0.44
set strap_layer         TopMetal1
set strap_width         2.40
set strap_spacing       10.10
set strap_pitch         25.00
set strap_offset        10.00
set top_strap_layer     TopMetal2
set top_strap_width     8.00
set top_strap_spacing   6.00
set top_strap_pitch     60.00
set top_strap_offset    1.00
set macro_strap_layer   Metal5
set macro_strap_width   3.00
set macro_strap_spacing 12.00
set macro_strap_pitch   30.00
set macro_strap_offset  6.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers       Metal2-Metal5
set place_density       0.60
set utilization_band    {0.62 0.64}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves of eight at most, as the kit's fanout limit of 8 binds clock nets.
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer   sg13g2_buf_16
set clock_leaf_buffer   sg13g2_buf_4
set clock_leaf_size     8
set clock_leaf_span     60
set hold_margin         0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 to Metal4 keep a share for pin access. No pin of a cell, SRAM,
# partition or port lies on Metal5, so all of it is offered to the
# horizontal wires that leave the macro pair gaps.
#
# Metal3 stays at 0.20. At 0.15, 0.10, 0.05 and 0 on this placement the
# incremental reroute still left 31, 54, 17 and 5 gcell edges over capacity
# (39 at 0.20). None reached 0, so Metal3 keeps its share for pin access.
set route_adjustments   {Metal2 0.30 Metal3 0.20 Metal4 0.10 Metal5 0.00}
set route_timed_share   0
set clock_layers        Metal3-Metal5
set antenna_cell        sg13g2_antennanp
set antenna_margin      30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_seed          0

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# Each round is timed as sign-off times the routed top: parasitics from the
# open extractor with the kit's rules, and the wire capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one. The layout tool's own
# extraction, unscaled, read setup 0.17 ns better than sign-off did.
set wire_cap_scales     {slow 1.12 fast 0.88}
set eco_setup_margin    0.03
set eco_hold_margin     0.03
set eco_rounds          4
set skew_buffer         sg13g2_buf_2
set skew_spare          0.50

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells alone, because the decap cells break M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
