# ============================================================================
# cts_repair.tcl : timing repair against the built clock tree
# ============================================================================

# The port budgets count from the tree's mean arrival once it is built.
source flow/common/stage.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup, LVT first
# ----------------------------------------------------------------------------
# SLVT is held back until LVT alone leaves setup misses, to keep its share low.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# ----------------------------------------------------------------------------
# Hold, port paths first
# ----------------------------------------------------------------------------
port_repair
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
before_legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

write_db $::env(STAGE_OUT)
