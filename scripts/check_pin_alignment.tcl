# ============================================================================
# check_pin_alignment.tcl : neighbouring tile pins meet across each channel
# ============================================================================

# Run from the project root:
#   ALIGNMENT_DB=build/top/final.odb openroad -no_splash -exit scripts/check_pin_alignment.tcl
# Exit status 1 on any failed rule, or on a rule that found nothing to judge.

set db_file [expr {[info exists ::env(ALIGNMENT_DB)] ? $::env(ALIGNMENT_DB) : "build/top/final.odb"}]
set tile_master rx_timing_tile
set tile_count  16

# ----------------------------------------------------------------------------
# Bookkeeping
# ----------------------------------------------------------------------------
set failures 0
array set judged {}
array set failed {}

proc judge {rule} { incr ::judged($rule) }

proc fail {rule message} {
    incr ::failures
    incr ::failed($rule)
    if {$::failed($rule) <= 20} { puts "FAIL $rule: $message" }
}

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

if {![file exists $db_file]} {
    puts "FAIL input: $db_file does not exist"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tiles and the pin pairs between neighbours
# ----------------------------------------------------------------------------
for {set index 0} {$index < $tile_count} {incr index} {
    set inst [$block findInst u_tile_$index]
    judge tiles
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_master} {
        fail tiles "u_tile_$index is not an instance of $tile_master"
        set tile($index) ""
        continue
    }
    set tile($index) $inst
}

set master [[ord::get_db] findMaster $tile_master]
if {$master eq "NULL"} {
    puts "FAIL input: $db_file has no master $tile_master"
    exit 1
}

proc bus_width {name} {
    set width 0
    foreach mterm [$::master getMTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base bit] && $base eq $name} {
            set width [expr {max($width, $bit + 1)}]
        }
    }
    return $width
}

# Each east (inner) pin and the west (outer) pin it meets, as listed in the
# rx_timing interface, section 6.1. Slot 7 of the error chain has no partner.
set pairs {}
foreach {east west} {inner_xchg_out outer_xchg_in inner_xchg_in outer_xchg_out inner_ft_out outer_ft_in
                     inner_ft_in outer_ft_out inner_error_out outer_error_in inner_phase_in outer_phase_out} {
    set width [bus_width $west]
    judge pairs
    if {!$width} {
        fail pairs "$tile_master has no bus $west"
        continue
    }
    for {set bit 0} {$bit < $width} {incr bit} { lappend pairs "$east\[$bit\]" "$west\[$bit\]" }
}

# Tile k meets tile k+1 across its inner edge, on both sides of the strip.
# The inner edges of tiles 7 and 15 face the strip and hold no tile pair.
set neighbours {}
for {set index 0} {$index < $tile_count - 1} {incr index} {
    if {$index == $tile_count / 2 - 1} continue
    lappend neighbours [list $index [expr {$index + 1}]]
}

# ----------------------------------------------------------------------------
# Pin shapes in the block
# ----------------------------------------------------------------------------
proc pin_shape {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { return {} }
    set shapes [$iterm getGeometries]
    if {[llength $shapes] != 1} { return {} }
    lassign [lindex $shapes 0] layer rect
    return [list $iterm [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# ----------------------------------------------------------------------------
# Alignment
# ----------------------------------------------------------------------------
foreach pair $neighbours {
    lassign $pair outer_index inner_index
    set outer $tile($outer_index)
    set inner $tile($inner_index)
    if {$outer eq "" || $inner eq ""} continue
    set outer_name [$outer getName]
    set inner_name [$inner getName]
    set outer_box  [$outer getBBox]
    set inner_box  [$inner getBBox]

    # The inner neighbour lies east of an R0 tile and west of an MY tile.
    set eastward [expr {[$inner_box xMin] >= [$outer_box xMax]}]
    set westward [expr {[$inner_box xMax] <= [$outer_box xMin]}]
    judge sides
    if {!$eastward && !$westward} {
        fail sides "$outer_name and $inner_name overlap in x"
        continue
    }
    set outer_face [expr {$eastward ? [$outer_box xMax] : [$outer_box xMin]}]
    set inner_face [expr {$eastward ? [$inner_box xMin] : [$inner_box xMax]}]

    set misses 0
    foreach {east west} $pairs {
        set from [pin_shape $outer $east]
        set to   [pin_shape $inner $west]
        set label "$outer_name/$east to $inner_name/$west"
        judge shapes
        if {![llength $from] || ![llength $to]} {
            fail shapes "$label: a pin is missing or has other than one shape"
            incr misses
            continue
        }
        lassign $from from_iterm from_layer from_x0 from_y0 from_x1 from_y1
        lassign $to   to_iterm   to_layer   to_x0   to_y0   to_x1   to_y1
        set bad 0

        judge nets
        set net [$from_iterm getNet]
        if {$net eq "NULL" || $net ne [$to_iterm getNet]} {
            fail nets "$label: not on one net"
            set bad 1
        }

        judge faces
        set from_at [expr {$eastward ? $from_x1 : $from_x0}]
        set to_at   [expr {$eastward ? $to_x0 : $to_x1}]
        if {$from_at != $outer_face || $to_at != $inner_face} {
            fail faces "$label: pins not on the facing edges (x [um $from_at] and [um $to_at], edges [um $outer_face] and [um $inner_face])"
            set bad 1
        }

        judge layers
        if {$from_layer ne $to_layer} {
            fail layers "$label: $from_layer against $to_layer"
            set bad 1
        }

        judge heights
        set from_y [expr {($from_y0 + $from_y1) / 2}]
        set to_y   [expr {($to_y0 + $to_y1) / 2}]
        if {$from_y != $to_y} {
            fail heights "$label: y [um $from_y] against [um $to_y]"
            set bad 1
        }
        incr misses $bad
    }
    puts [format "%-4s pair  %-9s to %-9s %4d pins, %d failed" \
        [expr {$misses ? "FAIL" : "PASS"}] $outer_name $inner_name [expr {[llength $pairs] / 2}] $misses]
}
puts "NOTE the inner edges of u_tile_[expr {$tile_count / 2 - 1}] and u_tile_[expr {$tile_count - 1}] meet the strip, not a tile, and are not judged here"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach rule {tiles pairs sides shapes nets faces layers heights} {
    if {![info exists judged($rule)]} {
        incr failures
        puts "FAIL $rule: nothing to judge"
        continue
    }
    set misses [expr {[info exists failed($rule)] ? $failed($rule) : 0}]
    puts [format "%-4s %-8s %6d judged, %d failed" [expr {$misses ? "FAIL" : "PASS"}] $rule $judged($rule) $misses]
}
if {$failures} {
    puts "check_pin_alignment: $db_file FAILED, $failures failures"
    exit 1
}
puts "check_pin_alignment: $db_file passed, [llength $neighbours] neighbour pairs of [expr {[llength $pairs] / 2}] pins"
exit 0
