# ============================================================================
# late_clock.tcl : tile with one register clocked through a buffer chain
# ============================================================================

# Run in openroad from the project root, on a tile with its clock tree:
#   FLAT_SOURCE_DB=build/tile/4_cts.odb FLAT_BAD_DB=build/flat_timing/bad/tile_late.odb \
#       openroad -no_init -exit tests/cases/flat_timing_bad/late_clock.tcl
# Eight BUFx2 cells go between the tree and the clock pin of phase register
# bit 0, which puts that register about 120 ps after the others at SS. The
# skew within every tile must then fail its limit.

set register {phase_register[0]}
set stages   8
set buffer   BUFx2_ASAP7_75t_L

read_db $::env(FLAT_SOURCE_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $buffer]
# The database keeps the name with its escapes.
set flop NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "${register}\$_DFF_P_"} { set flop $inst; break }
}
if {$flop eq "NULL" || $master eq "NULL"} { error "no register $register or no $buffer" }

set clock [$flop findITerm CLK]
set net   [$clock getNet]
set x     [lindex [$flop getLocation] 0]
set y     [lindex [$flop getLocation] 1]
$clock disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master bad_clock_$stage]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block bad_clock_net_$stage]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
}
$clock connect $net
puts "late_clock: $stages $buffer cells ahead of [$flop getName]/CLK"
write_db $::env(FLAT_BAD_DB)
