# ============================================================================
# eco.tcl : last timing repair on a routed level, by same-footprint swaps
# ============================================================================

# Timing is read from extracted parasitics. Setup misses are repaired by
# swapping cells for faster ones of the same footprint (the Vt flavours),
# so no wire moves. The swaps are written out and applied by eco_apply.tcl
# to a fresh copy of the routed database, because extraction drops the
# router's patches from the one read here.

source flow/common/stage.tcl
source flow/common/extract.tcl
set stem [file rootname $::env(STAGE_OUT)]
set block [ord::get_db_block]

extract_corners [file rootname $::env(STAGE_IN)].spef
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Each round swaps the LVT data cells on the failing paths for their SLVT
# twins. Clock tree cells, flops, hold buffers and port padding keep their
# flavour, since a faster one there costs hold. repair_timing with
# -match_cell_footprint crashed on this database (signal 11).
proc swap_round {} {
    set db [ord::get_db]
    set swapped 0
    foreach end [find_timing_paths -scenes slow -path_delay max -group_path_count $::eco_paths \
            -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$end path] pins] {
            set cell [sta::sta_to_db_inst [$pin instance]]
            if {$cell eq "NULL"} continue
            set name [$cell getName]
            set master [[$cell getMaster] getName]
            if {[$cell isDoNotTouch] || [regexp {^(clkbuf|clkload|hold|capture_pad|ft_)} $name]} continue
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG|TAP)} $base]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $cell swapMaster $twin
            incr swapped
        }
    }
    return $swapped
}

set eco_paths  200
set eco_rounds 20
for {set round 0} {$round < $eco_rounds && [sta::worst_slack_cmd max] < 0} {incr round} {
    set swapped [swap_round]
    puts [format "ECO: round %d, %d cells to SLVT, setup WNS %.1f ps" $round $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {!$swapped} break
}

set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { utl::error FLW 70 "the ECO added $name, which needs routing" }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} { lappend swaps [list $name $master] }
}
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_after  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: after %d swaps, setup WNS %.1f ps, hold WNS %.1f ps" [llength $swaps] $setup_after $hold_after]

set record [open $stem.txt w]
puts $record [format "before  setup %7.1f ps  hold %7.1f ps" $setup_before $hold_before]
puts $record [format "after   setup %7.1f ps  hold %7.1f ps  swaps %d" $setup_after $hold_after [llength $swaps]]
close $record
set out [open $stem.swaps w]
foreach swap $swaps { puts $out $swap }
close $out
