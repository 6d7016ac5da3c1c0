# ============================================================================
# cts.tcl : tile clock tree from the north-edge clock pin
# ============================================================================

source flow/tile/settings.tcl
source flow/common/asap7.tcl
read_db build/tile/3_place.odb
set sdc_file constraints/rx_timing_tile.sdc
source flow/common/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels -repair_clock_nets

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

write_db build/tile/4_1_tree.odb
