# ============================================================================
# eco.tcl : last timing repair on a routed level, by same-footprint swaps
# ============================================================================

# Timing is read from extracted parasitics. Setup and hold misses are
# repaired by swapping cells for faster or slower ones of the same footprint
# (the Vt flavours), so no wire moves. The swaps are written out and applied by eco_apply.tcl
# to a fresh copy of the routed database, because extraction drops the
# router's patches from the one read here.

source flow/common/stage.tcl
source flow/common/extract.tcl
set stem [file rootname $::env(STAGE_OUT)]
set block [ord::get_db_block]

extract_corners [file rootname $::env(STAGE_IN)].spef

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read. Read before extraction it left the launch ports 4.5 ps
# better than sign-off saw them (tile iteration 4), so it is read again.
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# Paths that start at scan_enable exist only in the flow's mode. Sign-off
# holds it at 0 in func and at 1 in shift, so the ECO leaves them alone.
set_false_path -from [get_ports scan_enable]
# The masters are taken before any swap, so that the swap list holds the
# clock trim's swaps too.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# A level may trim its clock tree first (the tile's tree trim, the top's
# branch trim).
# The port budgets count from the mean clock arrival, which the trim moves,
# so the SDC is read once more after it (run record tile-final, run 9).
if {[llength [info procs clock_trim]]} {
    clock_trim ${stem}_trim.txt
    source flow/common/constraints.tcl
    set_propagated_clock [all_clocks]
    set_false_path -from [get_ports scan_enable]
}
if {![info exists eco_keep]} { set eco_keep {^$} }

set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ECO: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Clock tree cells and flops keep their flavour. Hold buffers and port
# padding take part, held by the same margins. repair_timing with
# -match_cell_footprint crashed on these databases (signal 11).
proc faster_twin {master} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

proc slower_twin {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

# Worst slack of a kind (max at SS, min at FF) through any pin of the cell
proc slack_through {cell kind} {
    set corner [expr {$kind eq "max" ? "slow" : "fast"}]
    set worst 1.0
    foreach end [find_timing_paths -scenes $corner -path_delay $kind \
            -through [get_pins -of_objects [get_cells [$cell getName]]] -group_path_count 1] {
        set worst [expr {min($worst, [$end slack])}]
    }
    return $worst
}

# One round on the failing paths of a kind: max (setup) swaps to the next
# faster flavour and keeps a swap only where hold through the cell keeps its
# margin, min (hold) swaps to the next slower one and keeps it only where
# setup does.
proc swap_round {kind} {
    set db [ord::get_db]
    set corner [expr {$kind eq "max" ? "slow" : "fast"}]
    set candidates {}
    # find_timing_paths takes the SDC's time unit, the target is in seconds.
    foreach end [find_timing_paths -scenes $corner -path_delay $kind -group_path_count $::eco_paths \
            -endpoint_path_count 1 -slack_max [sta::time_sta_ui $::eco_target]] {
        foreach pin [[$end path] pins] {
            set cell [sta::sta_to_db_inst [$pin instance]]
            if {$cell ne "NULL" && [lsearch -exact $candidates $cell] < 0} { lappend candidates $cell }
        }
    }

    # Paths are gathered first, since a swap invalidates those still held.
    set swapped 0
    foreach cell $candidates {
        set name [$cell getName]
        set master [[$cell getMaster] getName]
        if {[regexp {^(clkbuf|clkload|ft_)} $name] || [regexp $::eco_keep $name] || [regexp {^(SDF|DFF|ICG|TAP)} $master]} continue
        set twin_name [expr {$kind eq "max" ? [faster_twin $master] : [slower_twin $master]}]
        if {$twin_name eq "" || [string match *DF*_SL $twin_name]} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} continue
        set untouchable [$cell isDoNotTouch]
        if {$untouchable} { $cell setDoNotTouch 0 }
        $cell swapMaster $twin
        set kept [slack_through $cell [expr {$kind eq "max" ? "min" : "max"}]]
        if {$kept < $::eco_margin} {
            $cell swapMaster [$db findMaster $master]
        } else {
            incr swapped
        }
        if {$untouchable} { $cell setDoNotTouch 1 }
    }
    return $swapped
}

set eco_margin 1e-12

# Swaps go on until 3 ps remain, because sign-off's own extraction has read
# up to 0.4 ps less slack than this session's.
set eco_target 3e-12
set eco_paths  200
set eco_rounds 20
foreach {kind label} {max setup min hold} {
    for {set round 0} {$round < $eco_rounds && [sta::worst_slack_cmd $kind] < $eco_target} {incr round} {
        set swapped [swap_round $kind]
        puts [format "ECO: %s round %d, %d cells swapped, WNS %.1f ps" $label $round $swapped \
            [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
        if {!$swapped} break
    }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# A driver whose net breaks the Liberty slew limit at SS takes its faster
# flavour, held by the same hold margin.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [sta::sta_to_db_inst [$driver instance]]
            if {$cell ne "NULL" && [lsearch -exact $drivers $cell] < 0} { lappend drivers $cell }
        }
    }
    return $drivers
}
set db [ord::get_db]
for {set round 0} {$round < 3} {incr round} {
    set swapped 0
    foreach cell [slew_violators] {
        set master [[$cell getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TAP)} $master] || [regexp $eco_keep [$cell getName]]} continue
        set twin [faster_twin $master]
        if {$twin eq "" || [$db findMaster $twin] eq "NULL"} continue
        $cell swapMaster [$db findMaster $twin]
        if {[slack_through $cell min] < $eco_margin} {
            $cell swapMaster [$db findMaster $master]
        } else {
            incr swapped
        }
    }
    puts "ECO: slew round $round, $swapped drivers swapped"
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
