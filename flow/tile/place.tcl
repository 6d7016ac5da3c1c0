# ============================================================================
# place.tcl : port buffers, repair and legal placement
# ============================================================================

source flow/tile/settings.tcl
source flow/common/asap7.tcl
read_db build/tile/3_1_global.odb
set sdc_file constraints/rx_timing_tile.sdc
source flow/common/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer
source flow/tile/feedthrough.tcl
source flow/tile/port_registers.tcl
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair, LVT first
# ----------------------------------------------------------------------------
source flow/common/repair.tcl
repair_setup_lvt_first $setup_margin

# Hold is left to the clock tree stage: the padding on the port paths
# depends on where the tree puts the port registers against the mean.

# ----------------------------------------------------------------------------
# Spare cells, then legal placement
# ----------------------------------------------------------------------------
puts "Place: before the spares, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
source flow/tile/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db build/tile/3_place.odb
