# ============================================================================
# route_scratch.tcl : routing of a prepared DEF, held nets as obstacles
# ============================================================================

source flow/top/settings.tcl
set stem $::env(ECO_SCRATCH)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_def ${stem}_scratch.def

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads

global_route -congestion_iterations 100 -congestion_report_file ${stem}_congestion.rpt -verbose
detailed_route -output_drc ${stem}_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
write_def ${stem}_routed.def
