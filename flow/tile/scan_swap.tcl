# ============================================================================
# scan_swap.tcl : replace plain flops with SDFH scan flops
# ============================================================================

source flow/tile/settings.tcl
source flow/common/scan.tcl
read_db build/tile/2_2_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign [scan_swap $block $scan_enable $scan_exclude] swapped kept

global_connect
puts "Scan: [llength $swapped] flops swapped, [llength $kept] left out of the chains"
set record [open build/tile/2_3_scan.txt w]
puts $record "swapped [llength $swapped]"
foreach flop $kept { puts $record "kept    $flop" }
close $record

write_db build/tile/2_3_scan.odb
