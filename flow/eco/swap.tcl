# ============================================================================
# swap.tcl : threshold-flavour swaps on the paths that the ECO touches
# ============================================================================

# The routed ECO database is extracted and timed at both corners. Each
# endpoint whose setup slack at the slow corner is below ECO_SWAP_MARGIN ps
# has its worst path read. Where that path, its clock paths included, passes
# through a net that the ECO routed (ECO_NETS: its own nets, the clock
# leaves that took new flip-flops and the neighbours routed again), each LVT
# cell on its data path that is not a register takes its SLVT twin, which
# has the same footprint and pins, so that no cell moves and no wire
# changes. Rounds repeat until a round finds nothing to swap, and the worst
# setup and hold slack are reported at the end. The swaps are written to
# STAGE_OUT's .swaps list and applied by apply_swaps.tcl to the database as
# routed, since extraction drops the router's patches from the wires.
source flow/common/stage.tcl
source flow/common/extract.tcl
set out  $::env(STAGE_OUT)
set stem [file rootname $out]
set margin $::env(ECO_SWAP_MARGIN)

set eco_nets [dict create]
foreach file [split $::env(ECO_NETS)] {
    set in [open $file]
    foreach name [split [string trim [read $in]] \n] { dict set eco_nets $name 1 }
    close $in
}
puts "ECO: [dict size $eco_nets] nets of the ECO"

set db [ord::get_db]
extract_corners $stem.spef
set record [open $stem.swaps w]
set total 0
for {set round 1} {$round <= 5} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
    set swaps 0
    set touched_ends 0
    foreach path_end $ends {
        # The pins run from the endpoint back to the clock source: the data
        # path ends at the first register, tile or port after the endpoint.
        set pins [[$path_end path] pins]
        set data [list [lindex $pins 0]]
        set cells {}
        foreach pin [lrange $pins 1 end] {
            lappend data $pin
            if {[$pin is_top_level_port]} break
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
            lappend cells $inst
        }
        set through 0
        foreach pin $pins {
            set net [$pin net]
            if {$net ne "NULL" && [dict exists $eco_nets [[sta::sta_to_db_net $net] getName]]} { set through 1; break }
        }
        if {!$through} continue
        incr touched_ends
        foreach inst [lsort -unique $cells] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name]} continue
            set twin [$db findMaster [string range $name 0 end-1]SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            puts $record [list $round [$inst getName] $name [$twin getName]]
            incr swaps
        }
    }
    puts "ECO: round $round, [llength $ends] endpoints within $margin ps of setup at SS, $touched_ends through the ECO's nets, $swaps cells swapped"
    incr total $swaps
    if {$swaps == 0} break
}
close $record
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "ECO: $total cells swapped to SLVT"
