# ============================================================================
# check_floorplan.tcl : tile floorplan, pin and scan targets
# ============================================================================
# Run in openroad with FLOORPLAN_DB naming the placed database. Prints one
# PASS or FAIL line for each target and stops with an error on any FAIL.

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set target_utilization 0.58
set utilization_slack  0.01
set target_max_width   64.0
set target_top_layer   M6
set target_chains      4
set side_layers        {M4 M6}
set edge_layer         M5

source flow/tile/settings.tcl
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failed 0
source flow/tile/buses.tcl

proc verdict {ok text} {
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr ::failed }
}
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
verdict [expr {$tile_utilization == $target_utilization}] "setting: starting utilization $tile_utilization"
verdict [expr {$max_routing_layer eq $target_top_layer}] "setting: top routing layer $max_routing_layer"
verdict [expr {$scan_chains == $target_chains}] "setting: $scan_chains scan chains"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set width [expr {double([$die dx]) / $dbu}]
verdict [expr {$width <= $target_max_width}] "outline: width [um [$die dx]] um, at most $target_max_width"
verdict [expr {([$die dx] - round(0.024 * $dbu)) % round(0.048 * $dbu) == 0}] \
    "outline: width on the M5 grid when flipped (0.024 modulo 0.048 um)"

set synth_cells build/tile/1_synth.cells
if {![file exists $synth_cells]} {
    verdict 0 "utilization: $synth_cells missing"
} else {
    set synth_area [lindex [exec grep area_um2 $synth_cells] 1]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {$synth_area / $core_area}]
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_slack}] \
        [format "utilization: synthesized %.1f um2 on %.1f um2 of core, %.1f%%" $synth_area $core_area [expr {100 * $utilization}]]

    # The spares count too (specification, section 7.3).
    set spare_area 0.0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set with_spares [expr {($synth_area + $spare_area) / $core_area}]
    verdict [expr {$spare_area > 0 && abs($with_spares - $target_utilization) <= $utilization_slack}] \
        [format "utilization: with %.2f um2 of spares, %.2f%%" $spare_area [expr {100 * $with_spares}]]
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
array set pin_layer {}
array set pin_y {}
array set pin_x {}
set side_errors {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $target_top_layer} {
                    lappend side_errors "$name supply pin on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        lappend side_errors "$name has [llength $bpins] pins"
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set pin_layer($name) $layer
    set pin_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    switch -glob $name {
        outer_* { set edge west;  set touches [expr {[$box xMin] == [$die xMin]}] }
        inner_* { set edge east;  set touches [expr {[$box xMax] == [$die xMax]}] }
        adc_*   { set edge south; set touches [expr {[$box yMin] == [$die yMin]}] }
        default { set edge north; set touches [expr {[$box yMax] == [$die yMax]}] }
    }
    set layers [expr {$edge in {west east} ? $side_layers : [list $edge_layer]}]
    if {!$touches} { lappend side_errors "$name not on the $edge edge" }
    if {$layer ni $layers} { lappend side_errors "$name on $layer, not [join $layers /]" }
}
verdict [expr {![llength $side_errors]}] "pins: sides and layers[expr {[llength $side_errors] ? ": [lrange $side_errors 0 9]" : ""}]"

set middle [expr {[$die xMin] + [$die dx] / 2}]
verdict [expr {[info exists pin_x(clk)] && $pin_x(clk) == $middle}] "pins: clk at mid north edge"

# ----------------------------------------------------------------------------
# Alignment pairs and neighbours
# ----------------------------------------------------------------------------
set pairs {}
for {set bit 0} {$bit < $xchg_bits} {incr bit} {
    foreach {east west} {inner_xchg_out outer_xchg_in inner_xchg_in outer_xchg_out
                         inner_ft_out outer_ft_in inner_ft_in outer_ft_out} {
        lappend pairs "$east\[$bit\]" "$west\[$bit\]"
    }
}
for {set bit 0} {$bit < $error_in_bits} {incr bit} { lappend pairs "inner_error_out\[$bit\]" "outer_error_in\[$bit\]" }
for {set bit 0} {$bit < $phase_bus_bits} {incr bit} { lappend pairs "inner_phase_in\[$bit\]" "outer_phase_out\[$bit\]" }

set align_errors {}
foreach {east west} $pairs {
    if {![info exists pin_y($east)] || ![info exists pin_y($west)]} {
        lappend align_errors "$east/$west missing"
    } elseif {$pin_y($east) != $pin_y($west) || $pin_layer($east) ne $pin_layer($west)} {
        lappend align_errors "$east at [um $pin_y($east)] $pin_layer($east), $west at [um $pin_y($west)] $pin_layer($west)"
    }
}
verdict [expr {![llength $align_errors]}] "alignment: [expr {[llength $pairs] / 2}] east and west pairs[expr {[llength $align_errors] ? ": [lrange $align_errors 0 9]" : ""}]"

set west_order {}
foreach name [array names pin_y outer_*] { lappend west_order [list $name $pin_y($name)] }
set west_order [lmap entry [lsort -integer -index 1 $west_order] {lindex $entry 0}]
set beside_errors {}
for {set bit 0} {$bit < $xchg_bits} {incr bit} {
    foreach {first second} {outer_xchg_early outer_ft_in outer_ft_out outer_xchg_in} {
        set a [lsearch -exact $west_order "$first\[$bit\]"]
        set b [lsearch -exact $west_order "$second\[$bit\]"]
        if {$a < 0 || $b < 0 || abs($a - $b) != 1} { lappend beside_errors "$first\[$bit\]/$second\[$bit\]" }
    }
}
verdict [expr {![llength $beside_errors]}] "alignment: early beside ft_in, ft_out beside xchg_in on the west edge[expr {[llength $beside_errors] ? ": [lrange $beside_errors 0 9]" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
foreach name [array names pin_layer] {
    if {[[$tech findLayer $pin_layer($name)] getRoutingLevel] > $top_level} { lappend high $name }
}
verdict [expr {![llength $high]}] "routing: signals at or below $target_top_layer[expr {[llength $high] ? ": [lrange $high 0 9]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Spare flip-flops stay off the chains by plan (specification, section
# 7.3) while their output drives nothing.
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm QN] getNet]
    set unused [expr {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])}]
    if {[string match spare_* [$inst getName]] && $unused} continue
    incr scan_flops
}

proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [string match BUF* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    set found [next_flop [$out getNet]]
                    if {$found ne "NULL"} { return $found }
                }
            }
        }
    }
    return NULL
}

set chains 0
set on_chains 0
set chain_errors {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen [dict create]
    while {1} {
        set flop [next_flop $net]
        if {$flop eq "NULL" || [dict exists $seen [$flop getName]]} break
        dict set seen [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    set reaches 0
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$chain\]"} { set reaches 1 } }
    if {!$reaches} {
        # Allow output buffers between the last flop and the port.
        set driven [$block findBTerm "scan_out\[$chain\]"]
        set driver [[$driven getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input NULL
            foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
            if {$input eq $net} { set reaches 1; break }
            set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
        }
    }
    if {$reaches && $length > 0} {
        incr chains
        incr on_chains $length
    } else {
        lappend chain_errors "chain $chain stops after $length flops"
    }
}
verdict [expr {$chains == $target_chains && ![llength $chain_errors]}] \
    "scan: $chains chains from scan_in to scan_out[expr {[llength $chain_errors] ? ": $chain_errors" : ""}]"
verdict [expr {$on_chains == $scan_flops && $scan_flops > 0}] "scan: $on_chains of $scan_flops scan flops on the chains"

if {$failed} { utl::error FLW 70 "$failed floorplan targets failed" }
puts "check_floorplan: all targets met"
