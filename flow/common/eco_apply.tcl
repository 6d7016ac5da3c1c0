# ============================================================================
# eco_apply.tcl : apply the ECO's cell swaps to the routed database
# ============================================================================

read_db $::env(STAGE_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set stem  [file rootname $::env(STAGE_OUT)]

set in [open $stem.swaps]
set applied 0
foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { utl::error FLW 71 "cannot swap $name to $master_name" }
    set untouchable [$inst isDoNotTouch]
    if {$untouchable} { $inst setDoNotTouch 0 }
    if {![$inst swapMaster $master]} { utl::error FLW 72 "$name does not take $master_name in place" }
    if {$untouchable} { $inst setDoNotTouch 1 }
    incr applied
}
close $in
puts "ECO: $applied swaps applied"
write_db $::env(STAGE_OUT)
