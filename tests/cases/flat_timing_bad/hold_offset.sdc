# ============================================================================
# hold_offset.sdc : functional constraints, tile 4 clocked 150 ps late
# ============================================================================

# With ideal clocks, the extra latency at every clock pin of tile 4 delays
# its capture edge, so the neighbour links into tile 4 must fail hold.
source [file join [file dirname [info script]] ../../../constraints/rx_timing_func.sdc]
set_clock_latency 150 [get_pins u_tile_4/*/CLK]
