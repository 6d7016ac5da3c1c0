# ============================================================================
# image.tcl : ECO block's strip as boxes by kind, for the picture
# ============================================================================

read_db $::env(ECO_IMAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box_um {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

set group [$block findGroup strip]
set fence [lindex [[$group getRegion] getBoundaries] 0]
set in [open $::env(ECO_IMAGE_CELLS)]
set added [dict create]
foreach line [split [string trim [read $in]] \n] { dict set added [lindex $line 0] 1 }
close $in

# Kinds: tile, kept (cells of release 1.0.1), added (the ECO logic) and
# fill (fill of the ECO's gaps), inside the strip's fence
set out [open $::env(ECO_IMAGE_BOXES) w]
puts $out "# kind name x0 y0 x1 y1 in um, written by flow/eco/image.tcl from $::env(ECO_IMAGE_DB)"
puts $out "fence - [box_um $fence]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < [$fence xMin] || [$box xMin] > [$fence xMax]} continue
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set kind tile
    } elseif {[dict exists $added $name]} {
        set kind added
    } elseif {[string match ECO_FILLER_* $name]} {
        set kind fill
    } elseif {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
        continue
    } else {
        set kind kept
    }
    puts $out "$kind $name [box_um $box]"
}
close $out
