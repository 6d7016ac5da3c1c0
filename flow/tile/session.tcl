# ============================================================================
# session.tcl : tile libraries, constraints and routing settings
# ============================================================================

source flow/tile/settings.tcl
source flow/common/asap7.tcl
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
set route_repair_incremental 1
set clock_min_layer M4
