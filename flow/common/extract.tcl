# ============================================================================
# extract.tcl : extraction of a routed database, one SPEF for both corners
# ============================================================================

# ASAP7 has one set of extraction rules, so the slow and fast corners read
# the same parasitics.
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}
