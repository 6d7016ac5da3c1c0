# ============================================================================
# pdn.tcl : top rails, M7 straps to the tiles, M8 and M9 mesh
# ============================================================================

source flow/top/settings.tcl
read_db $build/3_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ----------------------------------------------------------------------------
# Rows, straps and mesh
# ----------------------------------------------------------------------------
# The M9 mesh is the block's supply pin, fed later from the bump array.
define_pdn_grid -name top -pins M9
add_pdn_stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -layer M2 -width $rail_width -followpins
add_pdn_stripe -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -layers {M1 M2}
# The stacks' V6 arrays need the same pitch as the tiles' (V6.S.1-2-3 at
# 45 nm), which run top-final-2 broke 16,615 times in the strip and bands.
add_pdn_connect -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -layers {M7 M8}
# Default via arrays break the V8 rules between the wide straps.
add_pdn_connect -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tiles' M6 straps are their supply pins. pdngen's V6 arrays stand
# 34 nm apart against a rule of 45, hence the cut pitch.
define_pdn_grid -name tiles -macro -cells $tile_master -orient {R0 MY}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Rails at the tiles' edges
# ----------------------------------------------------------------------------
# The band rails that lie on a tile's north or south edge would take their
# M2 to M7 stacks into the tile's M5 pin columns, where the router cannot
# leave the pins. Over the tiles those stacks keep only their vias up to M3,
# and an M3 jumper joins them to the stack on the next rail of the same
# net, one row pair into the band.
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} { lappend tile_boxes [$inst getBBox] }
}
set first_tile [lindex $tile_boxes 0]
set pair_step [expr {round(2 * $row_height * [$block getDbUnitsPerMicron])}]
set m3 [[[ord::get_db] getTech] findLayer M3]

proc over_tile {box} {
    foreach tile $::tile_boxes {
        if {[$box xMax] > [$tile xMin] && [$box xMin] < [$tile xMax]} { return 1 }
    }
    return 0
}

set jumpers 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set boxes {}
        set rails {}
        foreach box [$swire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set layer [[[$box getBlockVia] getBottomLayer] getName]
                if {$layer eq "M2" && [over_tile $box]} { dict lappend rails $y $box }
                if {$layer in {M1 M2}} continue
            } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
                continue
            }
            lappend boxes $box
        }

        # The band rails nearest to the tiles' north and south edges
        set north {}
        set south {}
        foreach y [dict keys $rails] {
            if {$y > [$first_tile yMax]} { lappend north $y }
            if {$y < [$first_tile yMin]} { lappend south $y }
        }
        if {$north eq "" || $south eq ""} continue
        foreach {edge step} [list [tcl::mathfunc::min {*}$north] $pair_step [tcl::mathfunc::max {*}$south] [expr {-$pair_step}]] {
            if {![dict exists $rails [expr {$edge + $step}]]} continue
            foreach bottom [dict get $rails $edge] {
                set top {}
                foreach box [dict get $rails [expr {$edge + $step}]] {
                    if {[$box xMax] > [$bottom xMin] && [$box xMin] < [$bottom xMax]} { set top $box }
                }
                if {$top eq ""} continue
                set kept {}
                foreach box $boxes {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {[$box xMax] > [$bottom xMin] && [$box xMin] < [$bottom xMax] && abs($y - $edge) < $pair_step / 4} {
                        odb::dbSBox_destroy $box
                    } else {
                        lappend kept $box
                    }
                }
                set boxes $kept
                odb::dbSBox_create $swire $m3 [$bottom xMin] \
                    [tcl::mathfunc::min [$bottom yMin] [$top yMin]] [$bottom xMax] \
                    [tcl::mathfunc::max [$bottom yMax] [$top yMax]] STRIPE
                incr jumpers
            }
        }
    }
}
if {$jumpers == 0} { utl::error FLW 60 "no supply stack found on the rails at the tiles' edges" }
puts "PDN: $jumpers stacks at the tiles' edges cut to M3 jumpers"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/4_pdn.odb
