# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source flow/common/stage.tcl
set out $::env(STAGE_OUT)

pin_access
global_route -congestion_iterations 100 -congestion_report_file [file rootname $out]_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed wire lengths
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
port_repair
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
before_legalize
detailed_placement
global_route -end_incremental -congestion_report_file [file rootname $out]_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_antennas
check_placement -verbose

write_db $out
