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

# The new flip-flops' scan enables load the nets of the scan enable's tree,
# two at most to a net, which took the slew at 31 pins of one net 11 ps over
# its limit at SS (run release-1.1-3). The LVT driver of each net with a pin
# over the limit takes its SLVT twin.
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set report [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $report \n] {
    if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
}
set slew_swaps 0
foreach inst [dict keys $drivers] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    puts $record [list slew [$inst getName] $name [$twin getName]]
    incr slew_swaps
}
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set after [sta::redirect_string_end]
puts "ECO: [regexp -all {VIOLATED} $report] pins over the slew limit at SS, $slew_swaps drivers swapped,\
    [regexp -all {VIOLATED} $after] pins over it after"
incr total $slew_swaps
close $record
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "ECO: $total cells swapped to SLVT"
