# ============================================================================
# critical_nets.tcl : nets of release 1.0.1's tightest paths, kept by the ECO
# ============================================================================

# Every net on the ten worst paths to an endpoint within ECO_SETUP_MARGIN ps of
# setup at the slow corner, or within ECO_HOLD_MARGIN ps of hold at the fast
# corner, is listed. The ECO's routing keeps their wires unless the ECO
# changes the net itself, so that its neighbour rerouting cannot take from
# the release's margins.
source flow/common/stage.tcl
source flow/common/extract.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }

set nets [dict create]
set ends 0
foreach {kind corner margin} [list max slow $::env(ECO_SETUP_MARGIN) min fast $::env(ECO_HOLD_MARGIN)] {
    set found [find_timing_paths -path_delay $kind -corner $corner -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 10]
    foreach path_end $found {
        incr ends
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL"} { dict set nets [[sta::sta_to_db_net $net] getName] 1 }
        }
    }
    puts "ECO: [llength $found] paths within $margin ps of $kind at the $corner corner"
}
set out [open $::env(STAGE_OUT) w]
foreach name [lsort [dict keys $nets]] { puts $out $name }
close $out
puts "ECO: [dict size $nets] nets on $ends paths kept"
