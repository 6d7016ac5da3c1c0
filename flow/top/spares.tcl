# ============================================================================
# spares.tcl : top spare clusters in the strip and the bands
# ============================================================================

source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_cells 0

# ----------------------------------------------------------------------------
# Strip, one cluster a unit
# ----------------------------------------------------------------------------
# Each unit's cluster sits at its flip-flops' centroid, held inside the
# middle half of one quarter of the strip's height. The quarters go to the
# units in the order of their centroids from south to north, so that every
# point of the strip has a cluster within reach.
set fence [lindex [[[$block findGroup strip] getRegion] getBoundaries] 0]
set strip_x0 [expr {double([$fence xMin]) / $dbu}]
set strip_x1 [expr {double([$fence xMax]) / $dbu}]
set strip_y0 [expr {double([$fence yMin]) / $dbu}]
set strip_y1 [expr {double([$fence yMax]) / $dbu}]

set units {}
foreach {unit patterns} $spare_strip_units {
    set flops {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend flops $inst; break }
        }
    }
    if {![llength $flops]} { utl::error FLW 83 "no flip-flops of the strip's $unit" }
    lappend units [list $unit {*}[spare_centroid $flops] [llength $flops]]
}
set units [lsort -real -index 2 $units]
set quarter_height [expr {($strip_y1 - $strip_y0) / [llength $units]}]
set quarter 0
foreach entry $units {
    lassign $entry unit x y flops
    set y0 [expr {$strip_y0 + $quarter * $quarter_height}]
    set x  [spare_hold $x $strip_x0 $strip_x1]
    set y  [spare_hold $y $y0 [expr {$y0 + $quarter_height}]]
    set cells $spare_strip_cluster
    if {[dict exists $spare_strip_extra $unit]} { lappend cells {*}[dict get $spare_strip_extra $unit] }
    incr spare_cells [spare_cluster spare_$unit $x $y $cells]
    puts [format "Spares: %s cluster at (%.1f, %.1f) um, centroid of %d flip-flops" $unit $x $y $flops]
    incr quarter
}

# ----------------------------------------------------------------------------
# Bands, one cluster over each tile
# ----------------------------------------------------------------------------
# The band cluster goes to the centroid of the port buffers that serve the
# tile, held inside the middle half of its width, on the band's middle row.
set tile_bottom [[[$block findInst u_tile_0] getBBox] yMin]
set tile_top    [[[$block findInst u_tile_0] getBBox] yMax]
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $tile_top} { lappend north_rows [$box yMin] }
    if {[$box yMax] <= $tile_bottom} { lappend south_rows [$box yMin] }
}
set tile_middle [expr {($tile_bottom + $tile_top) / 2.0 / $dbu}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
foreach band {north south} {
    set rows [lsort -integer -unique [set ${band}_rows]]
    set band_y($band) [expr {([lindex $rows 0] + [lindex $rows end] + $row_height) / 2.0 / $dbu}]
}

set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} { lappend port_buffers [$iterm getInst] }
    }
}

for {set tile 0} {$tile < 16} {incr tile} {
    set box [[$block findInst u_tile_$tile] getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    foreach band {north south} {
        set served {}
        foreach buffer $port_buffers {
            set cell [$buffer getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
            if {$x < $x0 || $x > $x1} continue
            if {($band eq "north") != ($y > $tile_middle)} continue
            lappend served $buffer
        }
        set point [spare_centroid $served]
        set x [expr {[llength $point] ? [lindex $point 0] : ($x0 + $x1) / 2}]
        set x [spare_hold $x $x0 $x1]
        incr spare_cells [spare_cluster spare_${band}_$tile $x $band_y($band) $spare_band_cluster]
    }
}
puts "Spares: $spare_cells spare cells in [expr {[llength $units] + 32}] clusters"
