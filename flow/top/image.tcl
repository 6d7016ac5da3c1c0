# ============================================================================
# image.tcl : placed top as boxes by kind, for the picture
# ============================================================================

source flow/top/settings.tcl
set stage [expr {[info exists ::env(TOP_IMAGE_STAGE)] ? $::env(TOP_IMAGE_STAGE) : "5_place"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box_um {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

# Kinds: tile, tap, port (port buffers), spare (spare cells), strip (the
# fenced group) and band (repair and hold buffers outside the fence).
set counts [dict create tile 0 strip 0 port 0 band 0 tap 0 spare 0]
set out [open $build/${stage}_boxes.txt w]
puts $out "# kind name x0 y0 x1 y1 in um, written by flow/top/image.tcl from $build/$stage.odb"
puts $out "die - [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$inst getName]]} continue
    if {[$master isBlock]} {
        set kind tile
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set kind tap
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } else {
        set kind [expr {[$inst getGroup] ne "NULL" ? "strip" : "band"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { set kind port }
        }
    }
    dict incr counts $kind
    puts $out "$kind [$inst getName] [box_um [$inst getBBox]]"
}
close $out
puts "Image: [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }] boxes written to $build/${stage}_boxes.txt"
