# ============================================================================
# spares.tcl : spare cell clusters, placed and tied low
# ============================================================================

# A cluster is a list of {kind master count ?clock?}. Its cells go side by
# side in rows of spare_row_width um centred on the point (x, y in um), for
# the next legalization to settle. A flip-flop's clock pin joins the net of
# its clock port (clk unless named). Every other input is tied low, spread
# evenly over as few tie cells as keep each at spare_tie_pins pins or fewer,
# and the outputs stay open. Gates and tie cells are dont-touch at once; the
# flip-flops only after the clock tree, since a dont-touch sink stops the
# tree builder.
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pins   26
set spare_row_width  4.0

proc spare_cluster {name x y cells} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set x     [expr {round($x * $dbu)}]
    set y     [expr {round($y * $dbu)}]
    set tie_master [$db findMaster $::spare_tie_master]
    set width_limit [expr {round($::spare_row_width * $dbu)}]

    # Rows across the point, and the one that holds it
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} { lappend rows [$box yMin] }
    }
    set rows [lsort -integer -unique $rows]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set middle 0
    foreach row $rows {
        if {$row + $row_height > $y} break
        incr middle
    }
    if {$middle >= [llength $rows]} { utl::error FLW 80 "spare cluster $name: no row at ($x, $y)" }

    # Rows the cluster needs, centred on the point's row
    set total 0
    foreach cell $cells {
        lassign $cell kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 81 "spare cluster $name: no master $master_name" }
        set total [expr {$total + $count * [$master getWidth]}]
    }
    set needed [expr {($total + 3 * [$tie_master getWidth]) / $width_limit + 1}]
    set row_index [expr {max(0, min($middle - $needed / 2, [llength $rows] - $needed))}]

    # Cells, side by side
    set made {}
    set inputs {}
    set cursor 0
    set place {}
    foreach cell $cells {
        lassign $cell kind master_name count clock
        if {$clock eq ""} { set clock clk }
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${name}_${kind}_$index"]
            lappend made $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect [[$block findBTerm $clock] getNet]
                } else {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Tie cells, the pins spread evenly
    set ties [expr {([llength $inputs] + $::spare_tie_pins - 1) / $::spare_tie_pins}]
    set share [expr {([llength $inputs] + $ties - 1) / max($ties, 1)}]
    for {set tie_index 0} {$tie_index < $ties} {incr tie_index} {
        set tie [odb::dbInst_create $block $tie_master "${name}_tie_$tie_index"]
        set net [odb::dbNet_create $block "${name}_low_$tie_index"]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
        }
        set first [expr {$tie_index * $share}]
        foreach iterm [lrange $inputs $first [expr {$first + $share - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        lappend made $tie
    }

    # Placement, row by row from the lowest row of the cluster
    foreach inst $made {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $width_limit} {
            set cursor 0
            incr row_index
            if {$row_index >= [llength $rows]} { utl::error FLW 84 "spare cluster $name: out of rows" }
        }
        $inst setLocation [expr {$x - $width_limit / 2 + $cursor}] [lindex $rows $row_index]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }

    # Supplies first: global_connect skips a dont-touch cell.
    global_connect
    foreach inst $made {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    return [llength $made]
}

# Centroid in um of a list of instances, or an empty list when there are none
proc spare_centroid {insts} {
    if {![llength $insts]} { return {} }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# A value held inside the middle half of the span low to high
proc spare_hold {value low high} {
    set quarter [expr {($high - $low) / 4.0}]
    return [expr {min(max($value, $low + $quarter), $high - $quarter)}]
}

# Spare flip-flops become dont-touch once the clock tree is built.
proc spare_flops_dont_touch {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    return $held
}
