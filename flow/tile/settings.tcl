# ============================================================================
# settings.tcl : tile flow settings by stage
# ============================================================================

set tile_design          rx_timing_tile

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT is loaded for the clock gates and buffers that the RTL instantiates.
set vt_flavours          {L SL R}
set site_name            asap7sc7p5t
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* *DF*_ASAP7_75t_SL}
set slvt_share_max       0.25

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Placed MY east of the strip, so north and south pins must stay on the
# M5 track grid when flipped: width = 0.024 modulo 0.048 um.
# The outline was set from the first synthesis at the starting utilization
# and is held, so that the top keeps its floorplan while the RTL moves.
set tile_width           55.992
set tile_height          100.440
set tile_max_width       64.0
set tile_width_grid      0.048
set tile_width_offset    0.024
set tile_utilization     0.58
set tile_margin_x        1.080
set tile_margin_y        1.080
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_side      {M4 M6}
set pin_layer_edge       M5
set pin_length           0.240
set pin_steps_side       {0.120 0.100 0.090 0.080 0.070 0.060 0.050}
set pin_spare_side       2.0
set pin_rail_clearance   0.030
set pin_strap_clearance  0.100

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.018
set m5_strap_width       0.120
set m5_strap_spacing     0.072
# Straps every 5.4 um dropped 0.52% at the port buffers of the east edge,
# over the tile's 0.5% share (run record tile-signoff), so M5 has twice as many.
set m5_strap_pitch       2.700
set m5_strap_offset      0.300
set m6_strap_width       0.288
set m6_strap_spacing     0.096
set m6_strap_pitch       5.400
set m6_strap_offset      0.513

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains          4
set scan_enable_port     scan_enable
set scan_exclude         {}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set min_routing_layer    M2
set max_routing_layer    M6
set place_density        0.70
set place_padding        1
set port_buffer          BUFx4f_ASAP7_75t_L
set launch_register      SDFHx4_ASAP7_75t_L
set launch_inverter      INVx3_ASAP7_75t_L
set phase_register_inset 2.5
set setup_margin         5
set hold_margin          5
set slew_margin          20

# ----------------------------------------------------------------------------
# Hold on the port paths
# ----------------------------------------------------------------------------
# Padding cells are listed with their FF delay in ps as placed, smallest
# first. A 2 ps margin cost one more cell on some bits, 11 ps of setup.
set capture_port_buffer  BUFx4f_ASAP7_75t_SL
set capture_pad_cells    {BUFx4f_ASAP7_75t_SL 8 BUFx4_ASAP7_75t_SL 12}
set capture_pad_margin   1
set capture_pad_rounds   6
set launch_trim_cell     BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Feedthroughs
# ----------------------------------------------------------------------------
# A repeater measured 77 ps a crossing against 62 ps without (buffer pairs),
# so the long wire is driven from the input edge alone.
set feedthrough_input_cell  INVx5_ASAP7_75t_L
set feedthrough_output_cell INVx4_ASAP7_75t_L
set feedthrough_inset       0.3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_cluster {
    {flop  SDFHx1_ASAP7_75t_L  2}
    {nand2 NAND2x1_ASAP7_75t_L 2}
    {nor2  NOR2x1_ASAP7_75t_L  2}
    {ao21  AO21x1_ASAP7_75t_L  1}
    {oa21  OA21x2_ASAP7_75t_L  1}
    {xor2  XOR2x1_ASAP7_75t_L  2}
    {ao22  AO22x1_ASAP7_75t_L  2}
    {inv   INVx1_ASAP7_75t_L   4}
    {buf   BUFx2_ASAP7_75t_L   1}
}
set spare_columns        2
set spare_rows           4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while M5 has about 19,
# so the tree is built and timed with M5's values.
set clock_wire_layer     M5
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size   20
set clock_cluster_diameter 30
set skew_target          55

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Lower metal is held back from the global router, where pin access and the
# M1 and M2 rails leave the least room.
set route_adjustments    {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15}
set route_threads        8
