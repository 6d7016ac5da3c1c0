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

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# acc's sign drives the freq and fint adders through a tree of buffers. The
# ECO reads it from the net of that tree, of the register's polarity, whose
# driver has the most setup slack at the slow corner in release 1.0.1, so
# that the adders' own nets gain no load.
read_spef -corner slow $::env(ECO_START_SPEF)
proc iterm_slack {iterm} {
    # Brackets in names are matched by wildcards, and the pin is the one
    # that maps back to the same terminal.
    set pattern [regsub -all {\\?[][]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ?]
    foreach pin [get_pins -quiet $pattern] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} { return [get_property $pin slack_max] }
    }
    utl::error FLW 316 "ECO: no timing pin for [[$iterm getInst] getName]"
}
set sign_net [pin_net [register u_strip.u_loop_filter.acc\[23\]] QN]
set best_net $sign_net
set best_slack {}
set queue [list $sign_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [iterm_slack $iterm]
            if {$best_slack eq {} || $slack > $best_slack} {
                set best_slack $slack
                set best_net $net
            }
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[llength [$master getMTerms]] == 4 && [string match BUF* [$master getName]]} {
            lappend queue [pin_net [$iterm getInst] Y]
        }
    }
}
dict set taps acc_sign_n $best_net
puts "ECO: acc's sign read from [$best_net getName], [format %.1f $best_slack] ps of setup slack in release 1.0.1"
set update_delayed [register u_strip.u_loop_filter.update_delayed]
dict set taps update_delayed_n   [pin_net $update_delayed QN]
foreach {port register_name width} {
    opcode_n  u_strip.u_registers.opcode  4
    address_n u_strip.u_registers.address 8
    data_n    u_strip.u_registers.data    32
    freq_n    u_strip.u_loop_filter.freq  16
} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set taps $port\[$bit\] [pin_net [register $register_name\[$bit\]] QN]
    }
}

# Next-state nets that the ECO logic takes over, and the pins it drives
set rewired {}

# The fint registers' enable: the delayed update flag reaches their
# next-state logic through a tree of buffers and inverters that also serves
# the freq registers. Each gate that the tree feeds is followed forward to
# the registers it reaches. A gate that reaches only fint registers reads
# the ECO's enable of the same polarity, one that reaches only others keeps
# its net, and a gate that reaches both stops the ECO.
set fint_registers [dict create]
for {set bit 0} {$bit < 40} {incr bit} {
    dict set fint_registers [register u_strip.u_loop_filter.fint\[$bit\]] 1
}
proc buffer_or_inverter {master} {
    expr {[llength [$master getMTerms]] == 4 && [regexp {^(BUF|INV)} [$master getName]]}
}
proc reached_registers {inst} {
    set found [dict create]
    set seen [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set other [$load getInst]
                if {[[$other getMaster] isSequential] || [[$other getMaster] isBlock]} {
                    dict set found $other 1
                } elseif {![dict exists $seen $other]} {
                    dict set seen $other 1
                    lappend queue $other
                }
            }
            if {[llength [$net getBTerms]]} { dict set found port 1 }
        }
        if {[dict size $seen] > 5000} {
            utl::error FLW 313 "ECO: the logic after [$inst getName] reaches over 5000 cells"
        }
    }
    return [dict keys $found]
}
set enable_pins 0
set tree [list [list [pin_net $update_delayed QN] 1]]
while {[llength $tree]} {
    set tree [lassign $tree entry]
    lassign $entry net inverted
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} continue
        if {[buffer_or_inverter $master]} {
            set flip [string match INV* [$master getName]]
            lappend tree [list [pin_net $inst Y] [expr {$inverted ^ $flip}]]
            continue
        }
        set fint 0
        set other 0
        foreach register [reached_registers $inst] {
            if {[dict exists $fint_registers $register]} { incr fint } else { incr other }
        }
        if {$fint && $other} {
            utl::error FLW 314 "ECO: [$inst getName] feeds fint and other registers from the update flag"
        }
        if {$fint} {
            lappend rewired [list [expr {$inverted ? "fint_enable_n" : "fint_enable"}] $inst [[$load getMTerm] getName]]
            incr enable_pins
        }
    }
}
puts "ECO: $enable_pins pins of the fint registers' logic read the ECO's enable"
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

# Every tap of a register's output, and acc's sign, feeds the ECO logic
# through a buffer of its own, placed at the tapped net's driver, so that the existing
# net gains one small load and a short wire rather than the ECO's gates and
# their wires.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
proc new_buffer {name input output} {
    set inst [odb::dbInst_create $::block $::buffer_master [escaped u_strip.u_limit_logic.$name]]
    if {$inst eq "NULL"} { utl::error FLW 315 "ECO: cannot create buffer $name" }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::new_insts $inst
    return $inst
}
set tap_buffers 0
set pinned [dict create]
foreach port [dict keys $taps] {
    if {$port in {clk scan_enable} || [string match *_next* $port]} continue
    set tapped [dict get $taps $port]
    set buffered [odb::dbNet_create $block [escaped u_strip.u_limit_logic.tap_$port]]
    set buffer [new_buffer tap_buffer_[string map {[ _ ] {}} $port] $tapped $buffered]
    foreach iterm [$tapped getITerms] {
        if {[$iterm isOutputSignal]} { dict set pinned [$buffer getName] [inst_centre [$iterm getInst]] }
    }
    dict set taps $port $buffered
    incr tap_buffers
}
puts "ECO: $tap_buffers taps through a buffer"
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

# The fint registers' enables reach up to about 50 gates. Their loads are
# taken in order of position, twelve at most to a buffer, so that the ECO's
# gate drives a few buffers only.
foreach port {fint_enable fint_enable_n} {
    set net [dict get $eco_nets $port]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [list [lindex [inst_centre [$iterm getInst]] 0] $iterm] }
    }
    if {[llength $loads] <= 12} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 11) / 12}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set branch [odb::dbNet_create $block [escaped u_strip.u_limit_logic.${port}_$group]]
        new_buffer ${port}_buffer_$group $net $branch
        foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $branch
        }
        dict set eco_nets ${port}_$group $branch
    }
    puts "ECO: $port drives [llength $loads] pins through $groups buffers"
}
puts "ECO: [llength $new_insts] cells, [llength $new_flops] flip-flops, [dict size $eco_nets] nets added, [llength $rewired] pins rewired"
set record [open $stem.rewired w]
foreach name [lsort -unique [lmap item $rewired { [lindex $item 1] getName }]] { puts $record $name }
close $record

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

set position [dict create]
foreach inst $new_insts { dict set position [$inst getName] {} }
dict for {name xy} $pinned { dict set position $name $xy }
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        if {[dict exists $pinned [$inst getName]]} continue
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
# Each new flip-flop joins the nearest leaf buffer of the strip's tree that
# has taken fewer than two of them. Every leaf drives 20 flip-flops or so,
# and the first trial's eight new sinks on one leaf made it 13 ps later at
# SS, which the paths launched there did not have to spare.
# Each new flip-flop's PIN joins the nearest net of DRIVERS (net to its
# driver's place) that has taken fewer than two new flip-flops.
proc spread_pins {pin drivers} {
    set added [dict create]
    foreach flop $::new_flops {
        lassign [inst_centre $flop] x y
        set best {}
        set best_distance {}
        dict for {net xy} $drivers {
            if {[dict exists $added $net] && [dict get $added $net] >= 2} continue
            set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
            if {$best eq {} || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        dict incr added $best
        set iterm [$flop findITerm $pin]
        $iterm disconnect
        $iterm connect $best
    }
    return [dict size $added]
}

set leaves [dict create]
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_strip_clk$} [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set leaves $net [inst_centre [$iterm getInst]] }
        }
    }
}
puts "ECO: [llength $new_flops] flip-flops on [spread_pins CLK $leaves] leaves of the strip's clock tree"

# The scan enable reaches the strip's flip-flops through a tree of buffers
# too. Each new flip-flop's SE joins the nearest net of that tree that
# drives flip-flops and has taken fewer than two new ones: all 33 on the
# reference register's net broke the slew limit at SS by 0.36 ns.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [lsearch $new_flops $inst] >= 0} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $enable_nets $net]} continue
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { dict set enable_nets $net [inst_centre [$other getInst]] }
    }
}
puts "ECO: [llength $new_flops] scan enables on [spread_pins SE $enable_nets] nets of the scan enable's tree"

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
