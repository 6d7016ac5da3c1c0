# ============================================================================
# spares.tcl : tile spare clusters, by the data flow
# ============================================================================

source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spare_cells 0

# ----------------------------------------------------------------------------
# Control and valid pipeline
# ----------------------------------------------------------------------------
set control {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] ||
        ([$master isSequential] && [string match *valid* [$inst getName]])} {
        lappend control $inst
    }
}
if {![llength $control]} { utl::error FLW 82 "no clock gates or valid registers for the control cluster" }
lassign [spare_centroid $control] x y
incr spare_cells [spare_cluster spare_control $x $y $spare_cluster]
puts [format "Spares: control cluster at (%.1f, %.1f) um, centroid of %d gates and valid registers" $x $y [llength $control]]

# ----------------------------------------------------------------------------
# Datapath, one cluster a region
# ----------------------------------------------------------------------------
# Each cluster sits at its region's flip-flop centroid, held inside the
# middle half of the region, which bounds the reach from any point.
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set region_width  [expr {double([$core dx]) / $dbu / $spare_columns}]
set region_height [expr {double([$core dy]) / $dbu / $spare_rows}]
array set region_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x0) / $region_width)}]
    set row    [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_y0) / $region_height)}]
    set column [expr {min(max($column, 0), $spare_columns - 1)}]
    set row    [expr {min(max($row, 0), $spare_rows - 1)}]
    lappend region_flops($column,$row) $inst
}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set x0 [expr {$core_x0 + $column * $region_width}]
        set y0 [expr {$core_y0 + $row * $region_height}]
        set x1 [expr {$x0 + $region_width}]
        set y1 [expr {$y0 + $region_height}]
        set point [spare_centroid [expr {[info exists region_flops($column,$row)] ? $region_flops($column,$row) : {}}]]
        if {![llength $point]} { set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] }
        set x [spare_hold [lindex $point 0] $x0 $x1]
        set y [spare_hold [lindex $point 1] $y0 $y1]
        incr spare_cells [spare_cluster spare_data_${column}_$row $x $y $spare_cluster]
        puts [format "Spares: datapath cluster %d,%d at (%.1f, %.1f) um" $column $row $x $y]
    }
}
puts "Spares: $spare_cells spare cells in [expr {1 + $spare_columns * $spare_rows}] clusters"
