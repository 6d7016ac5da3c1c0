# ============================================================================
# make_bad.tcl : tile with a third of its LVT cells as SLVT
# ============================================================================

# Run from the project root:
#   CELLS_SOURCE=build/tile/3_place.odb CELLS_BAD=build/check_cells/slvt_bad.odb \
#       openroad -no_init -exit tests/cases/check_cells_bad/make_bad.tcl
# Every third LVT cell with an SLVT twin of the same size is swapped, which
# gives a share of about 33% against the 25% limit.

read_db $::env(CELLS_SOURCE)
set db    [ord::get_db]
set block [ord::get_db_block]

set seen    0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    if {[$inst isDoNotTouch] || [incr seen] % 3} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    $inst swapMaster $twin
    incr swapped
}
puts "check_cells_bad: $swapped of $seen LVT cells swapped to SLVT"
write_db $::env(CELLS_BAD)
