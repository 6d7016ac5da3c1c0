# ============================================================================
# clock_trim.tcl : clock tree trim on the routed tile
# ============================================================================

# The tree builder balances each clock gate's subtree on its own, and the
# routed subtrees spread the registers over 33 ps at SS (run record
# tile-final, run 7). A balance on placement parasitics did not survive
# routing (run 8), so the ECO trims the routed tree first: a tree cell on
# the way to one of the three latest registers takes its faster flavour, or
# one on the way to the three earliest its slower flavour, whichever
# narrows the arrivals most, until no swap gains. Swaps keep the
# footprint, so no wire moves.
#
# The port budgets count from the mean arrival of all registers. A trim
# that moved the root's buffers and pulled the mean 0.8 ps earlier missed
# the launch budget at sign-off (run record tile-final, run 9). A swap is
# therefore kept only where every register next to a port keeps its
# arrival within trim_port_tolerance, and the mean stays within
# trim_mean_window of where it was, so the launch ports never lose.

# Late arrival at SS at every clk register, sorted, as {seconds pin} pairs
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set result {}
    foreach pin $::trim_registers {
        set vertex [lindex [$pin vertices] 0]
        lappend result [list [dict get [::clock_arrival::at_vertex $vertex rise] clk slow] $pin]
    }
    return [lsort -real -index 0 $result]
}

# Spread plus the distance between the outer twentieths, so that a swap that
# moves a whole group counts before the extremes move
proc trim_cost {arrivals} {
    set count [llength $arrivals]
    set tail  [expr {max(1, $count / 20)}]
    set low   [tcl::mathop::+ {*}[lmap pair [lrange $arrivals 0 [expr {$tail - 1}]] {lindex $pair 0}]]
    set high  [tcl::mathop::+ {*}[lmap pair [lrange $arrivals end-[expr {$tail - 1}] end] {lindex $pair 0}]]
    return [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0] + ($high - $low) / $tail}]
}

# Tree cells on the way to one register, nearest first
proc tree_cells {pin} {
    set cells {}
    set at $pin
    for {set level 0} {$level < 24} {incr level} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction==output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        if {![regexp $::trim_cells [get_full_name $cell]]} break
        lappend cells [sta::sta_to_db_inst $cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "CLK"} { set at $pin }
            }
        } else {
            set at [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        }
    }
    return $cells
}

# Registers that a port reaches, or that reach a port, through logic alone.
# The clock port and the scan enable, which reach every register, are
# left out.
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name in {clk scan_enable} || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set direction [$bterm getIoType]
        set nets [list [$bterm getNet]]
        set seen {}
        for {set level 0} {$level < 40 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set into [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                    if {!$into || [dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    if {[is_register $inst]} {
                        dict set found [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$onward && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

proc register_name {pin} {
    return [[sta::sta_to_db_inst [$pin instance]] getName]
}

proc arrival_mean {arrivals} {
    return [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {lindex $pair 0}]] / [llength $arrivals]}]
}

# Largest move of a port register's arrival against the untrimmed tree
proc port_shift {arrivals} {
    set worst 0.0
    foreach pair $arrivals {
        set name [register_name [lindex $pair 1]]
        if {![dict exists $::trim_port_base $name]} continue
        set worst [expr {max($worst, abs([lindex $pair 0] - [dict get $::trim_port_base $name]))}]
    }
    return $worst
}

proc flavour {master direction} {
    set order {R L SL}
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return "" }
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    return ${base}_ASAP7_75t_[lindex $order $index]
}

proc clock_trim {record_file} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set ::trim_registers [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
    set out [open $record_file w]
    puts $out "# clock tree trim at SS on extracted parasitics, written by flow/tile/clock_trim.tcl"
    set arrivals [register_arrivals]
    set ports [port_registers]
    set ::trim_port_base {}
    foreach pair $arrivals {
        set name [register_name [lindex $pair 1]]
        if {[dict exists $ports $name]} { dict set ::trim_port_base $name [lindex $pair 0] }
    }
    set mean_before [arrival_mean $arrivals]
    lassign $::trim_mean_window mean_low mean_high
    puts $out [format "port registers %d of %d, mean %.1f ps" [dict size $::trim_port_base] [llength $arrivals] [expr {$mean_before * 1e12}]]
    puts $out [format "before  spread %5.1f ps  %.1f to %.1f ps" [expr {([lindex $arrivals end 0] - [lindex $arrivals 0 0]) * 1e12}] \
        [expr {[lindex $arrivals 0 0] * 1e12}] [expr {[lindex $arrivals end 0] * 1e12}]]
    for {set step 0} {$step < $::trim_limit} {incr step} {
        set cost [trim_cost $arrivals]
        set movable [lmap pair $arrivals {
            if {[dict exists $::trim_port_base [register_name [lindex $pair 1]]]} continue
            set pair
        }]
        set moves {}
        foreach pair [lrange $movable end-2 end] {
            foreach inst [tree_cells [lindex $pair 1]] { lappend moves [list $inst faster] }
        }
        foreach pair [lrange $movable 0 2] {
            foreach inst [tree_cells [lindex $pair 1]] { lappend moves [list $inst slower] }
        }
        set best {}
        foreach move [lsort -unique $moves] {
            lassign $move inst direction
            if {[regexp $::trim_keep [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            set twin   [flavour $master $direction]
            if {$twin eq "" || [$db findMaster $twin] eq "NULL"} continue
            $inst swapMaster [$db findMaster $twin]
            set trial_arrivals [register_arrivals]
            set trial [trim_cost $trial_arrivals]
            set shift [expr {[arrival_mean $trial_arrivals] - $mean_before}]
            set moved [port_shift $trial_arrivals]
            $inst swapMaster [$db findMaster $master]
            if {$shift < $mean_low || $shift > $mean_high || $moved > $::trim_port_tolerance} continue
            if {$trial < $cost - $::trim_gain && (![llength $best] || $trial < [lindex $best 0])} {
                set best [list $trial $inst $twin]
            }
        }
        if {![llength $best]} break
        lassign $best trial inst twin
        $inst swapMaster [$db findMaster $twin]
        set name [$inst getName]
        set arrivals [register_arrivals]
        puts $out [format "swap %-50s to %-22s spread %5.1f ps  mean %+.2f ps" $name $twin \
            [expr {([lindex $arrivals end 0] - [lindex $arrivals 0 0]) * 1e12}] \
            [expr {([arrival_mean $arrivals] - $mean_before) * 1e12}]]
        flush $out
    }
    puts $out [format "after   spread %5.1f ps  %.1f to %.1f ps" [expr {([lindex $arrivals end 0] - [lindex $arrivals 0 0]) * 1e12}] \
        [expr {[lindex $arrivals 0 0] * 1e12}] [expr {[lindex $arrivals end 0] * 1e12}]]
    puts $out [format "port registers moved at most %.2f ps, mean moved %+.2f ps" \
        [expr {[port_shift $arrivals] * 1e12}] [expr {([arrival_mean $arrivals] - $mean_before) * 1e12}]]
    close $out
}
