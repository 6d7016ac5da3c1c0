# ============================================================================
# make_bad.tcl : placed database with one spare defect
# ============================================================================
# BAD_CASE missing takes out every cell of the cluster BAD_CLUSTER, untied
# leaves the first input of that cluster's first NAND2 floating, and
# unclocked takes the clock off its first flip-flop.
read_db $::env(SPARES_DB)
set block   [ord::get_db_block]
set cluster $::env(BAD_CLUSTER)

# The cluster's cells and tie nets are dont-touch, which stops every edit.
foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

switch $::env(BAD_CASE) {
    missing {
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare_${cluster}_* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "bad case: $removed cells of cluster $cluster removed"
    }
    untied {
        set inst [$block findInst spare_${cluster}_nand2_0]
        [$inst findITerm A] disconnect
        puts "bad case: spare_${cluster}_nand2_0/A left floating"
    }
    unclocked {
        set inst [$block findInst spare_${cluster}_flop_0]
        [$inst findITerm CLK] disconnect
        puts "bad case: spare_${cluster}_flop_0/CLK left floating"
    }
    default { error "BAD_CASE must be missing, untied or unclocked" }
}
write_db $::env(BAD_OUT)
