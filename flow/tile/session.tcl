# ============================================================================
# session.tcl : tile libraries, constraints and routing settings
# ============================================================================

source flow/tile/settings.tcl
source flow/common/asap7.tcl
source flow/tile/clock_trim.tcl
set build    build/tile
set sdc_file constraints/rx_timing_tile.sdc

# Hold padding and trim on the port paths, before the general hold repair
proc port_repair {} {
    uplevel #0 {
        source flow/tile/buses.tcl
        source flow/tile/port_hold.tcl
    }
}

proc before_legalize {} {}
set legalize_options {}
# Repair inside an incremental global route stopped on the false edge
# overflow (GRT-0228) here too in tile iteration 4, so the tile also repairs
# on the first route's parasitics and routes again whole.
set route_repair_incremental 0
set clock_min_layer M4

# Repair at global routing splits nets of more than 32 loads. The scan
# enable's nets of 96 loads broke the 320 ps slew limit after extraction in
# tile iterations 5 and 6, while the routed estimate read them under it.
set route_max_fanout 32

# Extraction read a sample input 3.5 ps faster than the routed estimate
# (tile iteration 6), so hold is repaired to 8 ps at global routing.
set route_hold_margin 8

# The ECO trims the clock tree first, on the tree's buffers and clock gates.
# The S and R subtrees stay as built, port registers may move by 0.3 ps at
# most, and the mean arrival may move later by up to 1.5 ps but never
# earlier, which only the sample and phase inputs' setup pays for.
set trim_cells           {^(clkbuf|delaybuf|g_stage_gate|u_\S*gate)}
set trim_keep            {(_s_clk|_r_clk)$|^u_[sr]_gate}
set trim_limit           30
set trim_gain            0.2e-12
set trim_port_tolerance  0.3e-12
set trim_mean_window     {0 1.5e-12}
set eco_keep             {^delaybuf}
