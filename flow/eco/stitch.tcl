# ============================================================================
# stitch.tcl : ECO logic into the routed block, placed
# ============================================================================

source flow/common/stage.tcl
source $::env(ECO_CELLS)
set db    [ord::get_db]
set block [ord::get_db_block]
set out   $::env(STAGE_OUT)
set stem  [file rootname $out]

set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Registers of the strip by RTL name
# ----------------------------------------------------------------------------
# Flip-flop names carry Yosys's cell suffix after the first $, and brackets
# are escaped in the database.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first {$} $name]
    if {$dollar > 0 && [[$inst getMaster] isSequential]} {
        dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 301 "ECO: no register $name in the routed block"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 302 "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Taps on the routed strip
# ----------------------------------------------------------------------------
set reference [register u_strip.u_loop_filter.freq\[0\]]
set scan_enable_net [pin_net $reference SE]
set taps [dict create]
dict set taps clk                [pin_net $reference CLK]
dict set taps scan_enable        $scan_enable_net
dict set taps control_reset_n    [pin_net [register u_strip.control_reset] QN]
dict set taps port_reset_stage_n [pin_net [register u_strip.u_port_reset_clk.stage_2] QN]
dict set taps captured_n         [pin_net [register u_strip.u_registers.captured] QN]
dict set taps acc_sign_n         [pin_net [register u_strip.u_loop_filter.acc\[23\]] QN]
foreach {port register_name width} {
    opcode_n  u_strip.u_registers.opcode  4
    address_n u_strip.u_registers.address 8
    data_n    u_strip.u_registers.data    32
    freq_n    u_strip.u_loop_filter.freq  16
    fint_n    u_strip.u_loop_filter.fint  40
} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set taps $port\[$bit\] [pin_net [register $register_name\[$bit\]] QN]
    }
}

# Next-state nets that the ECO logic takes over, and the pins it drives
set rewired {}
for {set bit 0} {$bit < 40} {incr bit} {
    set inst [register u_strip.u_loop_filter.fint\[$bit\]]
    dict set taps fint_next\[$bit\] [pin_net $inst D]
    lappend rewired [list fint_next_eco\[$bit\] $inst D]
}
for {set bit 0} {$bit < 32} {incr bit} {
    set inst [register u_strip.u_registers.response_data\[$bit\]]
    dict set taps response_data_next\[$bit\] [pin_net $inst D]
    lappend rewired [list response_data_next_eco\[$bit\] $inst D]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set inst [register u_strip.u_registers.response_header\[[expr {28 + $bit}]\]]
    dict set taps response_opcode_next\[$bit\] [pin_net $inst D]
    lappend rewired [list response_opcode_next_eco\[$bit\] $inst D]
}

# The port buffers of freq_word take the limited word.
for {set bit 0} {$bit < 16} {incr bit} {
    set port [$block findBTerm freq_word\[$bit\]]
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    lappend rewired [list freq_word\[$bit\] $buffer A]
}

foreach {port direction} $eco_ports {
    if {$direction eq "input" && ![dict exists $taps $port]} {
        utl::error FLW 309 "ECO: input $port of the ECO logic has no tap"
    }
}

# ----------------------------------------------------------------------------
# Nets and cells of the ECO logic
# ----------------------------------------------------------------------------
proc escaped {name} { string map {[ \\[ ] \\]} $name }

set eco_nets [dict create]
proc eco_net {name} {
    if {[dict exists $::taps $name]} {
        return [dict get $::taps $name]
    }
    if {![dict exists $::eco_nets $name]} {
        set net [odb::dbNet_create $::block [escaped u_strip.u_limit_logic.$name]]
        if {$net eq "NULL"} { utl::error FLW 303 "ECO: cannot create net $name" }
        dict set ::eco_nets $name $net
    }
    return [dict get $::eco_nets $name]
}

# The patched RTL's own synthesis names every new register, and each ECO
# flip-flop takes that name, so that both netlists agree register by
# register.
set rtl_registers [dict create]
set in [open $::env(ECO_REGISTERS)]
foreach name [split [string trim [read $in]] \n] {
    dict set rtl_registers [string range $name 0 [expr {[string first {$} $name] - 1}]] $name
}
close $in

set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_insts {}
set new_flops {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    if {[string match DFFHQN* $master_name]} {
        # Registers keep their RTL names, in the module that holds them.
        set owner [expr {[string match freq_limit* $name] ? "u_strip.u_registers" : "u_strip.u_loop_filter"}]
        set base $owner.[string range $name 0 [expr {[string first {$} $name] - 1}]]
        if {![dict exists $rtl_registers $base]} {
            utl::error FLW 312 "ECO: register $base is not in the patched RTL's synthesis"
        }
        set inst_name [escaped [dict get $rtl_registers $base]]
        set master $flop_master
    } else {
        set inst_name [escaped u_strip.u_limit_logic.$name]
        set master [$db findMaster $master_name]
    }
    if {$master eq "NULL"} { utl::error FLW 304 "ECO: no master $master_name" }
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 305 "ECO: cannot create $inst_name" }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 306 "ECO: $master_name has no pin $pin" }
        $iterm connect [eco_net $net_name]
    }
    if {$master eq $flop_master} {
        [$inst findITerm SE] connect $scan_enable_net
        lappend new_flops $inst
    }
    lappend new_insts $inst
}

set released {}
foreach item $rewired {
    lassign $item port inst pin
    if {![dict exists $eco_nets $port]} { utl::error FLW 307 "ECO: the ECO logic does not drive $port" }
    set iterm [$inst findITerm $pin]
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $eco_nets $port]
}
puts "ECO: [llength $new_insts] cells, [llength $new_flops] flip-flops, [dict size $eco_nets] nets added, [llength $rewired] pins rewired"

# A cell whose every load moved to the ECO logic is dead and is removed,
# with its output net. This is the old drive of freq_word from the freq
# register.
set swept {}
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq {}} continue
    if {[llength [[$driver getMaster] getMTerms]] > 4 || [[$driver getMaster] isSequential]} {
        utl::error FLW 310 "ECO: [$driver getName] lost every load but is not a simple gate"
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
set released [lmap name $released { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]
set record [open $stem.swept w]
foreach name $swept { puts $record $name }
close $record
puts "ECO: [llength $swept] dead cells removed: $swept"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, repeated so
# that cells inside the ECO logic settle between their taps; then only the
# new cells are legalized.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set position [dict create]
foreach inst $new_insts { dict set position [$inst getName] {} }
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable_net} continue
            if {[llength [$net getITerms]] > 64} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $position $other_name]} {
                    set xy [dict get $position $other_name]
                    if {$xy eq {}} continue
                } else {
                    set xy [inst_centre $other_inst]
                }
                incr xs [lindex $xy 0]
                incr ys [lindex $xy 1]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $new_insts {
    set xy [dict get $position [$inst getName]]
    if {$xy eq {}} { utl::error FLW 308 "ECO: [$inst getName] has no placed neighbour" }
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
}

# Fill and decap cells near each new cell make room for it. The rest of the
# fill stays in place, so the final fill differs only there. The supply
# straps on M7 come down to every rail through a stack of vias, which leaves
# no vertical M3 track under them, so the fill under the straps stays and no
# new cell is placed there.
set columns {}
set fence [lindex [[[$block findGroup strip] getRegion] getBoundaries] 0]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box xMax] < [$fence xMin] || [$box xMin] > [$fence xMax]} continue
            lappend columns [list [expr {[$box xMin] - 108}] [expr {[$box xMax] + 108}]]
        }
    }
}
puts "ECO: fill kept under [llength $columns] supply strap columns"
proc under_strap {inst} {
    set box [$inst getBBox]
    foreach column $::columns {
        if {[$box xMin] < [lindex $column 1] && [$box xMax] > [lindex $column 0]} { return 1 }
    }
    return 0
}
set bucket 2000
set fill_cells [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match FILLER* $master_name] && ![string match DECAP* $master_name]} continue
    if {[under_strap $inst]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_cells "[expr {$x / $bucket}],[expr {$y / 270}]" $inst
}
set removed [dict create]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $bucket}]
    set row [expr {$y / 270}]
    for {set dx -3} {$dx <= 3} {incr dx} {
        for {set dy -5} {$dy <= 5} {incr dy} {
            set key "[expr {$column + $dx}],[expr {$row + $dy}]"
            if {![dict exists $fill_cells $key]} continue
            foreach fill [dict get $fill_cells $key] { dict set removed [$fill getName] $fill }
            dict unset fill_cells $key
        }
    }
}
set removed_fill {}
dict for {name fill} $removed {
    lappend removed_fill [list $name [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient] [$fill getPlacementStatus]]
    odb::dbInst_destroy $fill
}

# The new cells land among dense logic, so each keeps two sites free on
# either side, to leave their pins room for access.
set_placement_padding -instances [get_cells u_strip.u_limit_logic.*] -left 2 -right 2

before_legalize
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set_placement_padding -instances [get_cells u_strip.u_limit_logic.*] -left 0 -right 0

# Every removed fill cell that overlaps no new cell is put back as it was,
# under its own name, so that only the fill under the new cells changes.
set occupied [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set record [open $stem.removed w]
foreach fill $removed_fill {
    lassign $fill name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} { set overlap 1; break }
        }
    }
    if {$overlap} {
        puts $record $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
close $record
puts "ECO: [llength $removed_fill] fill and decap cells lifted around the new cells, $restored put back"
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# Each new flip-flop joins the nearest leaf buffer of the strip's tree.
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_strip_clk$} [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaves [list $net [inst_centre [$iterm getInst]]] }
        }
    }
}
foreach flop $new_flops {
    lassign [inst_centre $flop] x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign [lindex $leaf 1] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    set iterm [$flop findITerm CLK]
    $iterm disconnect
    $iterm connect $best
}

# The new flip-flops join chain 8 ahead of the reference register, in order
# of distance, so that the chain keeps its ends.
set chain_in [pin_net $reference SI]
set remaining $new_flops
set previous_xy [inst_centre $reference]
set order {}
while {[llength $remaining]} {
    set best_index 0
    set best_distance {}
    for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [inst_centre [lindex $remaining $index]] x y
        set distance [expr {abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_index $index
            set best_distance $distance
        }
    }
    set flop [lindex $remaining $best_index]
    set order [linsert $order 0 $flop]
    set previous_xy [inst_centre $flop]
    set remaining [lreplace $remaining $best_index $best_index]
}
set link $chain_in
foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [pin_net $flop QN]
}
set reference_si [$reference findITerm SI]
$reference_si disconnect
$reference_si connect $link
puts "ECO: [llength $order] flip-flops on chain 8 ahead of [$reference getName]"

global_connect

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $stem.cells w]
foreach inst $new_insts {
    puts $record "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $record
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach name $released { dict set touched $name 1 }
set record [open $stem.nets w]
foreach name [lsort [dict keys $touched]] { puts $record $name }
close $record
puts "ECO: [dict size $touched] nets touched"

write_db $out
