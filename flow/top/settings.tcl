# ============================================================================
# settings.tcl : top floorplan, grid and placement settings
# ============================================================================

set top_design           rx_timing
set tile_master          rx_timing_tile
set build                build/top

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform_dir         $::env(FLOW_HOME)/platforms/asap7
set tech_lef             $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours          {L SL}
set cell_lefs            {}
foreach vt $vt_flavours { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set site_name            asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25
set port_buffer          BUFx4f_ASAP7_75t_L
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Tile view
# ----------------------------------------------------------------------------
# The make fragment passes the view in use; these are its defaults.
set tile_lef             [expr {[info exists ::env(TOP_TILE_LEF)] ? $::env(TOP_TILE_LEF) : "$build/views/rx_timing_tile.lef"}]
set tile_lib_slow        [expr {[info exists ::env(TOP_TILE_LIB)] ? $::env(TOP_TILE_LIB) : "$build/views/rx_timing_tile_slow.lib"}]
set tile_lib_fast        [expr {[info exists ::env(TOP_TILE_LIB_FAST)] ? $::env(TOP_TILE_LIB_FAST) : "$build/views/rx_timing_tile_fast.lib"}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Bands are whole rows, the plan's widths are targets.
set row_height           0.270
set core_margin_y        0.270
set south_band_target    4.0
set north_band_target    6.0
set channel_target       4.0
set edge_margin_target   4.0

# Tile pins sit on the M5 tracks across x and on the M4 and M6 tracks
# across y, so a tile origin moves in steps of 0.048 in x and 0.192 in y
# (M4 and M6 together). The tile width is 0.024 modulo 0.048, so an MY copy
# on the same grid keeps its pins on track too. The site grid is left out:
# the tile width is no multiple of a site, so it would make the channels
# next to the strip up to a site wider than the others.
set tile_grid_x          0.048
set tile_grid_y          0.192
set row_min_width        2.0

# The strip is sized from its synthesized cell area: scan flip-flops, repair
# buffers and the tree add about a quarter before the rows are filled. It
# stays at least 20 um wide, so that its north edge holds its 109 ports at
# three M5 tracks apart.
set strip_growth         1.25
set strip_utilization    0.55
set strip_width_min      20.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.018
set m7_strap_width       0.544
set m7_strap_spacing     0.480
set m7_strap_pitch       8.640
set m7_strap_offset      2.000
set m8_strap_width       1.600
set m8_strap_spacing     1.600
set m8_strap_pitch       10.800
set m8_strap_offset      2.000
set m9_strap_width       1.600
set m9_strap_spacing     1.600
set m9_strap_pitch       10.800
set m9_strap_offset      3.000
set m6_m7_cut_pitch      {0.34 0.08}
set m8_m9_cut_pitch      0.114
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_exclude         {*_sync.*}
set scan_chain_of_clock  {clk 8 mgmt_clk 9}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------
set place_density        0.60
set min_routing_layer    M2
set max_routing_layer    M7
set port_layer           M5
set port_length          0.240
set port_width           0.024
set threads              4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_strip_units {
    loop_filter   {u_strip.u_loop_filter.*}
    registers     {u_strip.u_registers.*}
    packet_port   {u_strip.u_packet_port.*}
    error_sum     {u_strip.u_error_sum.* u_strip.b1_* u_strip.b2_*}
}
# The packet port's cluster also holds flip-flops on its own clock.
set spare_strip_extra {packet_port {{mflop SDFHx1_ASAP7_75t_L 2 mgmt_clk}}}
set spare_strip_cluster {
    {flop  SDFHx1_ASAP7_75t_L  2}
    {nand2 NAND2x1_ASAP7_75t_L 3}
    {nor2  NOR2x1_ASAP7_75t_L  3}
    {ao21  AO21x1_ASAP7_75t_L  2}
    {oa21  OA21x2_ASAP7_75t_L  2}
    {xor2  XOR2x1_ASAP7_75t_L  2}
    {ao22  AO22x1_ASAP7_75t_L  2}
    {inv   INVx1_ASAP7_75t_L   3}
    {buf   BUFx2_ASAP7_75t_L   2}
}
set spare_band_cluster {
    {nand2 NAND2x1_ASAP7_75t_L 1}
    {nor2  NOR2x1_ASAP7_75t_L  1}
    {inv   INVx1_ASAP7_75t_L   2}
    {buf   BUFx2_ASAP7_75t_L   1}
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The strip is synthesized in LVT, and repair may swap cells to SLVT as in
# the tiles. Hold is repaired after the trees, to a small margin: at 10 ps
# nearly every sample and bin input took a hold buffer in the bands, 2,490
# in all, and the bands could not hold them.
set setup_margin         0
set hold_margin          3
set slew_margin          20
set hold_buffer_percent  40

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The H-tree runs in the north band from the strip's middle to each tile's
# clock pin, branching at the middle of each half, quad and pair of tiles,
# so that every leaf sees the same wire and the same buffers.
set htree_root_buffer    BUFx16f_ASAP7_75t_L
set htree_branch_buffer  BUFx12f_ASAP7_75t_L
# The pairs drive two tile pins and 60 um of wire. BUFx8 there spread the
# leaves by up to 6 ps with the routed load (run top-final).
set htree_pair_buffer    BUFx16f_ASAP7_75t_L
set htree_row            3
set htree_repeater_distance 60.0
set htree_replica_distance  55.0
set htree_replica_stages    9
set htree_ndr            htree_spacing
set htree_ndr_spacing    {M4:M7 2*}
set clock_wire_layer     M6
set clock_buffers        {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size   20
set clock_cluster_diameter 30
set balance_buffer       BUFx4f_ASAP7_75t_L
set balance_corner       slow
set balance_offset_ps    0
set balance_step_ps      5
set balance_rounds       40
# Strip link hold padding: margin at FF on placement estimates, and the
# setup slack at SS that an endpoint must keep to take a pad, in ps
set strip_link_hold_margin   20
set strip_link_setup_reserve 150
set strip_link_pad_cell      BUFx2_ASAP7_75t_L
set strip_link_pad_rounds    4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Over the tiles only M7 is free, so the channels and bands carry the rest.
set route_adjustments    {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10}
# Detailed routing took 2 h 38 min on four threads (run top-final), so it
# runs on the eight cores that TOP_CPUS gives the top.
set route_threads        8

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail has a bump every 50 um in both directions, the two rails offset
# by half a pitch. Each 16 um pad is modelled as points on the M9 straps of
# its net under the pad, three along each strap.
set bump_pitch           50.0
set bump_pad             16.0
set bump_points_per_strap 3
