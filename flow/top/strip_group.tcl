# ============================================================================
# strip_group.tcl : new cells inside the strip's fence join its group
# ============================================================================

# Repair, tree and port buffers join no group, and a cell left inside the
# fence without one cannot be legalized there, so those inside join the
# strip before each legalization.
proc join_strip {} {
    set block [ord::get_db_block]
    set group [$block findGroup strip]
    if {$group eq "NULL"} { utl::error FLW 45 "the database has no strip group" }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
            $group addInst $inst
            incr joined
        }
    }
    puts "Strip: $joined cells inside the fence joined the strip group"
}
