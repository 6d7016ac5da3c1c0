# ============================================================================
# apply_swaps.tcl : the threshold-flavour swaps of swap.tcl, applied
# ============================================================================

# The routed database is read as it is, without extraction, and each cell
# of the list takes its new master, which has the same footprint and pins.
source flow/common/stage.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set in [open $::env(ECO_SWAPS)]
set swapped 0
foreach line [split [string trim [read $in]] \n] {
    if {$line eq ""} continue
    lassign $line round name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 318 "ECO: no cell $name to swap" }
    if {[[$inst getMaster] getName] ne $from} { utl::error FLW 319 "ECO: $name is not a $from" }
    set master [$db findMaster $to]
    if {$master eq "NULL" || ![$inst swapMaster $master]} { utl::error FLW 320 "ECO: $name cannot take $to" }
    incr swapped
}
close $in
puts "ECO: $swapped cells swapped"
write_db $::env(STAGE_OUT)
