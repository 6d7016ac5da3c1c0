# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

# The flops are cut into equal chains by x, west first, each stitched down
# and back up its strip, so that it starts and ends at the north edge.

source flow/common/scan.tcl
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [concat [scan_centre $inst] [list $inst]]
    }
}
set total [llength $flops]
if {$total < $scan_chains} { utl::error FLW 40 "only $total scan flops for $scan_chains chains" }

set by_x [lsort -integer -index 0 $flops]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members {}
    foreach entry [lrange $by_x $first $last] { lappend members [lindex $entry 2] }
    lappend chain_lengths [scan_stitch $block $members [[$block findBTerm "scan_in\[$chain\]"] getNet] \
        [$block findBTerm "scan_out\[$chain\]"]]
}

puts "Scan: $scan_chains chains of $chain_lengths flops"
set record [open build/tile/scan_chains.txt w]
puts $record "chains  $scan_chains"
puts $record "lengths $chain_lengths"
close $record
