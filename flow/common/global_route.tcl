# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source flow/common/stage.tcl
set out $::env(STAGE_OUT)

pin_access
global_route -congestion_iterations 100 -congestion_report_file [file rootname $out]_congestion.rpt -verbose
estimate_parasitics -global_routing

# The mean clock arrival is taken when the SDC is read, so it is read again
# on the routed wires. Read before, it left the tile's launch ports about
# 4.5 ps better than sign-off saw them (tile iteration 4).
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed wire lengths
# ----------------------------------------------------------------------------
# At the top, repair inside an incremental route stopped on a false edge
# overflow (GRT-0228, usage 65529), so that level repairs on the first
# route's parasitics and is then routed again whole.
if {$route_repair_incremental} { global_route -start_incremental }
# The routed estimate read the scan enable's widest nets (96 loads) under the
# 320 ps slew limit, and extraction read 347 ps (tile iteration 5), so repair
# keeps a margin on slew.
set_max_fanout $route_max_fanout [current_design]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
port_repair
set hold_options {}
if {[info exists hold_buffer_percent]} { lappend hold_options -max_buffer_percent $hold_buffer_percent }
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 {*}$hold_options
before_legalize
detailed_placement {*}$legalize_options
if {$route_repair_incremental} {
    global_route -end_incremental -congestion_report_file [file rootname $out]_congestion_repair.rpt
} else {
    global_route -congestion_iterations 100 -congestion_report_file [file rootname $out]_congestion_repair.rpt
}
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_antennas
check_placement -verbose

write_db $out
