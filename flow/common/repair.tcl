# ============================================================================
# repair.tcl : setup repair with LVT first
# ============================================================================

# SLVT is held back until LVT alone leaves setup misses, to keep its share low.
proc repair_setup_lvt_first {margin} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_timing -setup -setup_margin $margin -repair_tns 100
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::dont_use_cells
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $margin -repair_tns 100
    }
}
