# ============================================================================
# settings.tcl : ssc_chan layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization is the standard-cell area after the scan swap over the core
# left to standard cells: the core less the banks, less the share of the pin
# strip's partial blockages that they bar. At 63 % from the synthesized
# netlist:
#
#   standard cells after the swap, 15,116                  289,890 um2
#   room at 63 %, 289,890 / 0.63                           460,143 um2
#   banks, 2 x 784.48 x 191.34                             300,205 um2
#   pin strip beside the banks, 2 x 90.08 x 191.34 x 0.70   24,130 um2
#   core = 460,143 + 300,205 + 24,130                      784,478 um2
#   core width  = 784.48 bank + 90.08 pin strip             874.56 um (1822 sites)
#   core height = 784,478 / 874.56 = 897.0 um     -> 895.86 um (237 rows)
#
# The 237 rows give 459,139 um2 of room, 63.1 % (238 rows would give 62.7 %).
# The halos take another 12,485 um2 of rows, so the rows themselves are
# 64.9 % full. Heights from south to north:
#
#   bank 1 + logic + bank 0 = 191.34 + 513.18 + 191.34 = 895.86 um
#
# The die adds one row at the north and south and 2.40 um at the sides, so
# its width (879.36 um) stays a multiple of the 0.48 um site for mirroring.
# Die 879.36 x 903.42 um.
set core_width          874.56
set core_height         895.86
set margin_x            2.40
set margin_y            3.78

set macro_master        RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_north          {*g_bank\[0\]*}
set bank_south          {*g_bank\[1\]*}
set bank_halo_x         4.80
set bank_halo_y         7.56

set pin_strip_width     90.08
set pin_strip_density   30
set pin_edge_space      3.84
set pin_south_ports     {smp_*}
set pin_layers_across   {Metal2 Metal4}
set pin_layer_along     Metal3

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

# The via stacks under each TopMetal1 strap close the Metal2 and Metal4
# tracks beneath it, which the pin strip's wires need, so the straps are
# kept narrow. The grid then drops 0.19 % (6 mW, default activity, kit
# resistances).
set rail_width          0.44
set strap_layer         TopMetal1
set strap_width         2.40
set strap_spacing       22.60
set strap_pitch         50.00
set strap_offset        10.00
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

set route_adjustments   {Metal2 0.60 Metal3 0.40 Metal4 0.15 Metal5 0.15}
set route_timed_share   0
set clock_layers        Metal3-Metal5
set antenna_cell        sg13g2_antennanp
set antenna_margin      30

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# Plain fill cells alone, because the decap cells break M1.b.
set route_seed          0
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
