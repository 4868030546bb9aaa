# ============================================================================
# settings.tcl : lokrum_ssc layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is held under 7 mm2, which the measured netlists do not allow at
# 63 % utilization in both levels:
#
#   partitions at 63 %, 4 x 879.36 x 1009.26          3,550,000 um2
#   corner-turn macros, 8 x 784.48 x 191.34            1,200,819 um2
#   top cells (synthesized, 54,313 with the macros)    1,079,299 um2
#   top at 63 %: 2,280,118 / 0.63                      3,619,235 um2
#   die, with margins, south strip and corridor      about 7.2 mm2
#
# With the partitions at 70 % (die 879.36 x 910.98 um) the top has the core
# less the partitions, 3,690,860 um2, at 62 % (67 % once the flops are
# swapped for scan).
#
# Heights from south to north, in rows of 3.78 um:
#
#   margin                                      3.78
#   south strip, sample port buffers           26.46     y =   30.24 (P0 to P3, pairs 0)
#   partitions                                910.98
#   corridor                                  117.18     (at least 115)
#   margin                                      3.78
#   die height                               1062.18 um  (279 rows in the core)
#
# In the top region the macros stand in two columns of two pairs, each pair
# a mirrored macro (pins north), 70 um and an upright one (pins south):
#
#   pair 0                                    452.68     y =   30.24
#   back to back                                7.56
#   pair 1                                    452.68     y =  490.48
#   FFT, power, mode, report and APB logic    115.24     to the core top at 1058.40
#
# Widths from west to east, partitions on the 0.48 um site grid:
#
#   margin                                      2.40
#   P0                                        879.36     x =    2.40
#   channel                                    30.24
#   P1                                        879.36     x =  912.00
#   top region                               2960.16     x = 1791.36 to 4751.52
#     gap, west column (channels 0 and 1)     30.24      x = 1821.60
#     logic between the columns             1330.72
#     east column (channels 2 and 3), gap     30.24      x = 3936.80
#   P2, mirrored                              879.36     x = 4751.52
#   channel                                    30.24
#   P3, mirrored                              879.36     x = 5661.12
#   margin                                      2.40
#   die width                                6542.88 um  (13631 sites)
#
# Die 6542.88 x 1062.18 = 6,949,716 um2, six times as long as tall: a
# squarer die of the same area would only add corridor, far from the top's
# logic.
set die_width           6542.88
set die_height          1062.18
set margin_x            2.40
set margin_y            3.78
set south_strip         26.46
set corridor_min        115.0

set partition_master    ssc_chan
set partition_x         {2.40 912.00 4751.52 5661.12}
set partition_orient    {R0 R0 MY MY}
set partition_pin_strip 90.08

set macro_master        RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_pairs         {{1821.60 30.24} {1821.60 490.48} {3936.80 30.24} {3936.80 490.48}}
set macro_pair_gap      70.0
set macro_halo          {4.80 7.56}
set channel_width_max   40.0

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
set utilization_band    {0.60 0.80}
