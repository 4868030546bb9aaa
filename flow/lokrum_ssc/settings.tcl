# ============================================================================
# settings.tcl : lokrum_ssc layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization is the standard-cell area after the scan swap over the core
# left to standard cells: the core less the partitions and macros, less the
# placement blockages (the south strip under the partitions, the corridor
# outside the receivers' regions, the plain channels and the routing strips
# of the macro gaps), a partial blockage counted by the share that it bars.
#
# The die is held to 6.6 mm2. Heights from south to north, in rows of
# 3.78 um:
#
#   margin                                      3.78
#   south strip, halo and port buffers         18.90     y =   22.68, under the partitions
#   partitions                               1088.64
#   corridor above the partitions             124.74     33 rows
#   margin                                      3.78
#   die height                               1239.84 um  (326 rows in the core)
#
# The macros stand upright in four pairs on the south edge of the top
# region, 784.48 um tall, their tops at y = 792.80 um, 0.8 um above a
# boundary of the router's 7.2 um gcells. Widths from west to east:
#
#   margin                                      2.40
#   P0                                        680.64     x =    2.40
#   plain channel                               9.60
#   P1                                        680.64     x =  692.64
#   plain channel                              29.76
#   pair, channel 0 (191.34 + 100 + 191.34)   482.68     x = 1403.04
#   plain channel, backs of two macros          9.60
#   pair, channel 1                           482.68     x = 1895.32
#   logic between the pairs                   567.20
#   pair, channel 2                           482.68     x = 2945.20
#   plain channel                               9.60
#   pair, channel 3                           482.68     x = 3437.48
#   plain channel                              29.76
#   P2                                        680.64     x = 3949.92
#   plain channel                               9.60
#   P3                                        680.64     x = 4640.16
#   margin                                      2.40
#   die width                                5323.20 um
#
# The die is 5323.20 x 1239.84 um, 6,599,916 um2, 4.29 times as long as it
# is tall. The room is 1.9256 mm2, which the 1.2835 mm2 of cells of release
# 1.3's netlist fill to 66.7 %. At this density the top left two to four
# gcell edges over in the macro gaps until its TopMetal1 straps went to the
# partition's pitch (see the power grid). With the corridor two rows higher
# and the logic between the pairs 32.64 um narrower, three edges stayed over
# even then.
set die_width           5323.20
set die_height          1239.84
set margin_x            2.40
set margin_y            3.78
set south_strip         18.90
set corridor_min        124.0
set aspect_band         {3.6 4.4}

set partition_master    ssc_chan
set partition_x         {2.40 692.64 3949.92 4640.16}
set partition_orient    {R0 R0 R0 R0}

# Each channel's dump receiver, with its reset release flop, is held in a
# region of the corridor over its partition's pins, 480 um wide, above a lane
# of two rows that runs along the corridor for the clock tree's and the
# repairs' buffers, and up to 16 rows above the partitions. No other cell goes
# into the region. Placed freely, the corridor took the FFT's last stage and
# the APB registers, and the buses of the outer channels then overflowed it. The
# profile power and mode trackers stay in the centre: each mode tracker hands
# its eight entries to the report logic in parallel (over 400 nets a
# channel), and with the profile power in the corridor too, the corridor
# overflowed at its ends.
set band_units          {g_channel[N].u_receiver u_reset.receiver_stage[N]}
set receiver_width      480.0
set receiver_height     60.48
set lane_height         7.56

# The corners where the corridors open into the top region, 80 um wide and
# 40 um each way from the partitions' north edge, are filled to half. The
# logic beside the top 60 um of each macro pair, 40 um wide, is filled to
# 60%.
set mouth_width         80.0
set mouth_depth         40.0
set mouth_density       50
set pair_corner_size    {40.0 60.0}
set pair_corner_density 60
set pair_top_band       9.0

set macro_master        RM_IHPSG13_1P_512x64_c2_bm_bist

# The pairs take the channels in the order of their instance names. On the
# east the upper pair comes first, so that in each column the upper pair,
# nearest the band, serves the partition next to it.
set macro_pairs         {{1403.04 8.32} {1895.32 8.32} {2945.20 8.32} {3437.48 8.32}}
set macro_orient        {R90 MXR90}
set macro_pair_gap      100.0
set pair_gap_route      30.0
set macro_halo          {4.80 7.56}
set channel_width_max   30.0
set logic_width_min     100.0

set pin_edge_space      3.84

# Reset synchronizers: the region under the reset ports, and the cells that
# it holds
set reset_width         60.0
set reset_height        30.24
set reset_cells         {u_reset.core_meta* u_reset.core_sync* u_reset.core_stage* u_reset.apb_meta* u_reset.apb_sync*}

# Revision field of the ID register, one tie pair and buffer a bit
set revision_cells      {u_apb.g_revision*}
set revision_bits       8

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
# 50 um (TM2.bR): each pair of 8 um straps is 6 um apart. The first pair
# lies in the south strip, where the partitions cut the TopMetal1 straps,
# and ends 0.4 um short of the partitions' south edge. At an offset of 1 um
# the VDD strap reached 0.1 um over the partitions' TopMetal1 pins, a
# crossing too narrow for a via.
#
# TopMetal1 straps come at the partition's pitch of 50 um. Every strap drops
# a via stack onto each rail of its net, which closes the Metal2 and Metal4
# tracks under it, so at the 25 um of releases 1.0 to 1.3 the stacks took
# about a fifth of the vertical tracks. In the denser outline of release 1.4
# that left two to four gcell edges over in the macro gaps and at their
# mouths. The top dropped 0.27 % at 25 um (release 1.3, feed points, workload
# power), against its share of 1.5 %.
set rail_width          0.44
set strap_layer         TopMetal1
set strap_width         2.40
set strap_spacing       22.60
set strap_pitch         50.00
set strap_offset        10.00
set top_strap_layer     TopMetal2
set top_strap_width     8.00
set top_strap_spacing   6.00
set top_strap_pitch     60.00
set top_strap_offset    0.50

# Metal5 straps as in the partition, in the top region between P1 and P2,
# from the partitions' south edge to their north edge. The corridors and the
# south strip hold almost no cells, and their Metal5 tracks carry the outer
# channels' buses along the strip. The macros' pins take straps as the banks'
# do.
set mesh_layer          Metal5
set mesh_width          1.80
set mesh_pitch          52.92
set mesh_offset         7.56
set macro_pin_layer     Metal4
set macro_pin_distance  5.62
set macro_strap_pitch   22.48

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers       Metal2-Metal5
set place_density       0.60

# The placer swells cells where its trial routes ask for more than this share
# of the tracks. At the default of all of them, global routing was left with
# about ten gcell edges over in the macro gaps and at the corridor's corners.
set place_route_target  0.90
set utilization_band    {0.66 0.675}

# Reset nets get buffer trees planned by place before any repair, each
# buffer driving at most the kit's fanout limit of 8. The leaves drive eight
# reset pins within a few tens of um and take the small buffer, the levels
# above span more and take larger ones.
set reset_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set reset_fanout        8

# Spare modules as in the partition. Each macro gap has two files of them,
# one on each side of its wiring strip, beside the registers along both pin
# edges, up to 100 um below its mouth, which carries both macros' buses out
# and overflowed with modules in it. Each receiver's region holds its own,
# and the corridor's lane, two rows that also take registers, has modules
# two rows tall. The gaps' and the lane's modules are placed before the
# timed placement, the others settle among the legal logic, which moves them
# up to about 45 um, so the reach allows for that.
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
set spare_reach         200
set spare_reserved      {gap0 gap1 gap2 gap3 lane0 lane1}

# Region, box in um (x0 y0 x1 y1), columns and rows of modules
set spare_regions {
    gap0    1594.38    3.78 1694.38  690.00  2 3
    gap1    2086.66    3.78 2186.66  690.00  2 3
    gap2    3136.54    3.78 3236.54  690.00  2 3
    gap3    3628.82    3.78 3728.82  690.00  2 3
    between 2378.00    3.78 2945.20  792.80  4 6
    upper   1373.28  792.80 3949.92 1236.06 20 3
    recv0     68.64 1126.44  548.64 1171.80  3 1
    recv1    758.88 1126.44 1238.88 1171.80  3 1
    recv2   4016.16 1126.44 4496.16 1171.80  3 1
    recv3   4706.40 1126.44 5186.40 1171.80  3 1
    lane0      2.40 1118.88 1373.28 1126.44  6 1
    lane1   3949.92 1118.88 5320.80 1126.44  6 1
}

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

# Each corner-turn macro is clocked ahead of its capture registers, since
# its read takes most of the cycle and has no logic to trade. Its clock pin
# is left out of the tree and then driven by a buffer of its own from the
# ungated tree net, within the search radius, whose arrival best meets that
# of its capture registers less the lead. The lead covers the derates on the
# clock paths below their common point and leaves the rest to the read.
set macro_clock_buffer  sg13g2_buf_8
set macro_clock_delay   0.15
set macro_clock_lead    0.25
set macro_clock_radius  400.0
set macro_capture       captured

# Resets timed for removal as in shift, each with its clock
set shift_reset_ports   {rst_n clk presetn pclk}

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
# Metal2 gives 0.25. With every clock net on the tree's spacing rule, 0.30
# left one vertical edge over beside a macro pair after the timing repair.
set route_adjustments   {Metal2 0.25 Metal3 0.20 Metal4 0.10 Metal5 0.00}
set route_timed_share   0

# The router's rounds against overflow run to their limit rather than stop
# once two rounds gain little, which left the last few edges over.
set route_iterations    100
set clock_layers        Metal3-Metal5
set antenna_cell        sg13g2_antennanp
set antenna_margin      30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_seed          0

# Decoupling cells go in ahead of the timing ECO's last detailed route,
# which keeps its wires clean of their Metal1 (M1.b). Put in before the first
# route, they left the ECO's hold buffers near the corner-turn macros no free
# site. Capacitance in pF per cell at the typical corner. The target is more
# than the free sites hold, so every gap of four sites or more takes one.
set decap_cells         {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target        1200
set decap_stage         6_1_eco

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

set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
