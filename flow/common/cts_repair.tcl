# ============================================================================
# cts_repair.tcl : timing repair against the built clock tree
# ============================================================================

# The port budgets count from the tree's mean arrival once it is built.
source flow/common/stage.tcl
estimate_parasitics -placement

# Spare flip-flops, free for the tree builder until now
source flow/common/spares.tcl
puts "Spares: [spare_flops_dont_touch] spare flip-flops set dont-touch"

# The mean clock arrival is taken when the SDC is read, so it is read again
# with the tree's wires estimated.
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup, LVT first
# ----------------------------------------------------------------------------
source flow/common/repair.tcl
repair_setup_lvt_first $setup_margin

# ----------------------------------------------------------------------------
# Hold, port paths first
# ----------------------------------------------------------------------------
port_repair
set hold_options {}
if {[info exists hold_buffer_percent]} { lappend hold_options -max_buffer_percent $hold_buffer_percent }
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$hold_options

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
before_legalize
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

write_db $::env(STAGE_OUT)
