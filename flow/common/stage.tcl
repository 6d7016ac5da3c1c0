# ============================================================================
# stage.tcl : open a level's database with its built clock tree
# ============================================================================

# LEVEL (tile or top) names the level, STAGE_IN the database to read.
set level $::env(LEVEL)
source flow/$level/session.tcl
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads
