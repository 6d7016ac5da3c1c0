# ============================================================================
# session.tcl : top libraries, tile views, constraints and routing settings
# ============================================================================

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/tile_libraries.tcl
set sdc_file [expr {[info exists ::env(TOP_FLOW_SDC)] ? $::env(TOP_FLOW_SDC) : "constraints/rx_timing.sdc"}]

proc port_repair {} {}

source flow/top/strip_group.tcl
proc before_legalize {} { join_strip }
