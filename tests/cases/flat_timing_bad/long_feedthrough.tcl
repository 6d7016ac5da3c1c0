# ============================================================================
# long_feedthrough.tcl : tile with one feedthrough through a buffer chain
# ============================================================================

# Run in openroad from the project root:
#   FLAT_SOURCE_DB=build/tile/3_place.odb FLAT_BAD_DB=build/flat_timing/bad/tile_chain.odb \
#       openroad -no_init -exit tests/cases/flat_timing_bad/long_feedthrough.tcl
# Twelve BUFx2 cells go between the two inverters of the inner_ft_in[30] to
# outer_ft_out[30] crossing, which B1 forward and B2 previous take in eight
# tiles each. Both links must then fail setup.

set bit     30
set stages  12
set buffer  BUFx2_ASAP7_75t_L

read_db $::env(FLAT_SOURCE_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $buffer]
set output [$block findInst ft_outer_ft_out_${bit}__1]
if {$output eq "NULL" || $master eq "NULL"} { error "no feedthrough output inverter for bit $bit or no $buffer" }

set input [$output findITerm A]
set net   [$input getNet]
set x     [lindex [$output getLocation] 0]
set y     [lindex [$output getLocation] 1]
$input disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master bad_chain_$stage]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block bad_chain_net_$stage]
    [$inst findITerm Y] connect $net
}
$input connect $net
puts "long_feedthrough: $stages $buffer cells ahead of [$output getName]"
write_db $::env(FLAT_BAD_DB)
