# ============================================================================
# check_spares.tcl : spare clusters against the specification's plan
# ============================================================================
# Run in openroad with SPARES_DB naming a placed or later database and
# SPARES_LEVEL tile or top. Prints one PASS or FAIL line for each target and
# stops with an error on any FAIL.

# ----------------------------------------------------------------------------
# Plan of the specification, section 7.3
# ----------------------------------------------------------------------------
set masters {
    flop  SDFHx1_ASAP7_75t_L
    mflop SDFHx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    ao21  AO21x1_ASAP7_75t_L
    oa21  OA21x2_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    inv   INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    tie   TIELOx1_ASAP7_75t_L
}
set clock_of_kind {flop clk mflop mgmt_clk}
set tile_content  {flop 2 nand2 2 nor2 2 ao21 1 oa21 1 xor2 2 ao22 2 inv 4 buf 1 tie 2}
set strip_content {flop 2 nand2 3 nor2 3 ao21 2 oa21 2 xor2 2 ao22 2 inv 3 buf 2 tie 2}
set port_content  {flop 2 mflop 2 nand2 3 nor2 3 ao21 2 oa21 2 xor2 2 ao22 2 inv 3 buf 2 tie 3}
set band_content  {nand2 1 nor2 1 inv 2 buf 1 tie 1}
set full_kinds    {flop nand2 nor2 ao21 oa21 xor2 ao22 inv buf}
set band_kinds    {nand2 nor2 inv buf}
set tie_pins_max  26
set sample_step   1.0

# Reach: area, kinds, bound in um, and how many of a kind a fix takes in
# one place (two flip-flops, one of every other kind).
set level $::env(SPARES_LEVEL)
set plan [dict create]
if {$level eq "tile"} {
    dict set plan control $tile_content
    foreach column {0 1} {
        foreach row {0 1 2 3} { dict set plan data_${column}_$row $tile_content }
    }
    set reach [list core $full_kinds 42.0]
} elseif {$level eq "top"} {
    foreach unit {loop_filter registers error_sum} { dict set plan $unit $strip_content }
    dict set plan packet_port $port_content
    for {set tile 0} {$tile < 16} {incr tile} {
        dict set plan north_$tile $band_content
        dict set plan south_$tile $band_content
    }
    set reach [list strip $full_kinds 40.0 mgmt {mflop} 40.0 core $band_kinds 52.0]
} else {
    error "SPARES_LEVEL must be tile or top, not '$level'"
}
set needed {flop 2 mflop 2}

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc verdict {ok text {errors {}}} {
    if {[llength $errors]} { append text ": [lrange $errors 0 9]" }
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr ::failed }
}

# ----------------------------------------------------------------------------
# Clusters, count and type
# ----------------------------------------------------------------------------
set found [dict create]
set cluster_of [dict create]
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(.+)_(flop|mflop|nand2|nor2|ao21|oa21|xor2|ao22|inv|buf|tie)_[0-9]+$} $name -> cluster kind]} {
        lappend strays $name
        continue
    }
    set members [expr {[dict exists $found $cluster $kind] ? [dict get $found $cluster $kind] : {}}]
    dict set found $cluster $kind [linsert $members end $inst]
    dict set cluster_of $name $cluster
}
verdict [expr {![llength $strays]}] "names: every spare named by cluster and type" $strays

set count_errors {}
set type_errors {}
dict for {cluster content} $plan {
    if {![dict exists $found $cluster]} {
        lappend count_errors "cluster $cluster missing"
        continue
    }
    foreach {kind count} $content {
        set insts [expr {[dict exists $found $cluster $kind] ? [dict get $found $cluster $kind] : {}}]
        if {[llength $insts] != $count} { lappend count_errors "$cluster has [llength $insts] $kind, not $count" }
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            if {$master ne [dict get $masters $kind]} { lappend type_errors "[$inst getName] is $master" }
        }
    }
    foreach kind [dict keys [dict get $found $cluster]] {
        if {![dict exists $content $kind]} { lappend count_errors "$cluster has an unplanned $kind" }
    }
}
foreach cluster [dict keys $found] {
    if {![dict exists $plan $cluster]} { lappend count_errors "unplanned cluster $cluster" }
}
verdict [expr {![llength $count_errors]}] "clusters: [dict size $plan] planned, [dict size $found] found" $count_errors
verdict [expr {![llength $type_errors]}] "types: every spare of its planned cell" $type_errors

# ----------------------------------------------------------------------------
# Inputs tied, outputs open, clocks from the tree
# ----------------------------------------------------------------------------
# A clock pin's net must lead back, through buffers and inverters only, to
# the clock port of its cluster.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "" }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set tie_errors {}
set open_errors {}
set clock_errors {}
set touch_errors {}
set supply_errors {}
set tie_load [dict create]
foreach name [dict keys $cluster_of] {
    set inst [$block findInst $name]
    set cluster [dict get $cluster_of $name]
    set is_tie [string match *_tie_* $name]
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { lappend touch_errors $name }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} { lappend supply_errors "$name/[$mterm getName]" }
            continue
        }
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin "$name/[$mterm getName]"
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$is_tie} {
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    set load_name [[$load getInst] getName]
                    if {![dict exists $cluster_of $load_name] || [dict get $cluster_of $load_name] ne $cluster} {
                        lappend tie_errors "$pin drives $load_name"
                    }
                    dict incr tie_load $name
                }
                if {[llength [$net getBTerms]]} { lappend tie_errors "$pin drives a port" }
                continue
            }
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend open_errors $pin
            }
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            regexp {_(m?flop)_[0-9]+$} $name -> kind
            set expected [dict get $clock_of_kind $kind]
            set source [expr {$net eq "NULL" ? "" : [clock_source $net]}]
            if {$source ne $expected} { lappend clock_errors "$pin reaches '$source', not $expected" }
            continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            lappend tie_errors "$pin untied"
        } elseif {![string match TIELO* [[[$driver getInst] getMaster] getName]] ||
                  [dict get $cluster_of [[$driver getInst] getName]] ne $cluster} {
            lappend tie_errors "$pin driven by [[$driver getInst] getName]"
        }
    }
}
dict for {tie load} $tie_load {
    if {$load > $tie_pins_max} { lappend tie_errors "$tie drives $load pins, over $tie_pins_max" }
}
verdict [expr {![llength $tie_errors]}] "tied: every spare input on a tie cell of its cluster" $tie_errors
verdict [expr {![llength $open_errors]}] "open: every spare output unloaded" $open_errors
verdict [expr {![llength $clock_errors]}] "clocks: every spare flip-flop on its clock" $clock_errors
verdict [expr {![llength $touch_errors]}] "dont-touch: every spare gate and tie cell" $touch_errors
verdict [expr {![llength $supply_errors]}] "supplies: every spare's supply pins connected" $supply_errors

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Points every sample_step um along the middle of each row, outside blocks,
# against the nearest spare of each type, as x plus y.
array set spots {}
foreach name [dict keys $cluster_of] {
    if {![regexp {_(flop|mflop|nand2|nor2|ao21|oa21|xor2|ao22|inv|buf)_[0-9]+$} $name -> kind]} continue
    set box [[$block findInst $name] getBBox]
    lappend spots($kind) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
set strip_box {}
if {$level eq "top"} {
    set strip_box [lindex [[[$block findGroup strip] getRegion] getBoundaries] 0]
}

# The mgmt_clk flip-flops' own places, for the spares on that clock
set mgmt_points {}
if {$level eq "top"} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[clock_source [$clock_pin getNet]] ne "mgmt_clk"} continue
        set box [$inst getBBox]
        lappend mgmt_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

set points {}
set strip_points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu) + $sample_step / 2}]} {$x < [$box xMax] / double($dbu)} \
        {set x [expr {$x + $sample_step}]} {
        set inside 0
        foreach macro $blocks {
            if {$x * $dbu >= [$macro xMin] && $x * $dbu <= [$macro xMax] &&
                $y * $dbu >= [$macro yMin] && $y * $dbu <= [$macro yMax]} { set inside 1; break }
        }
        if {$inside} continue
        lappend points [list $x $y]
        if {$strip_box ne "" && $x * $dbu >= [$strip_box xMin] && $x * $dbu <= [$strip_box xMax]} {
            lappend strip_points [list $x $y]
        }
    }
}

foreach {area kinds bound} $reach {
    set area_points [dict get [dict create strip $strip_points mgmt $mgmt_points core $points] $area]
    foreach kind $kinds {
        set count [expr {[dict exists $needed $kind] ? [dict get $needed $kind] : 1}]
        if {![info exists spots($kind)] || [llength $spots($kind)] < $count || ![llength $area_points]} {
            verdict 0 "reach: too few $kind spares or no points in the $area"
            continue
        }
        set worst 0.0
        set worst_point {}
        foreach point $area_points {
            lassign $point x y
            set distances {}
            foreach spot $spots($kind) {
                lappend distances [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
            }
            set reached [lindex [lsort -real $distances] [expr {$count - 1}]]
            if {$reached > $worst} { set worst $reached; set worst_point $point }
        }
        verdict [expr {$worst <= $bound}] [format "reach: %d %s within %.1f um of every point of the %s (%d points), worst %.1f um at (%.1f, %.1f)" \
            $count $kind $bound $area [llength $area_points] $worst {*}$worst_point]
    }
}

if {$failed} { utl::error FLW 71 "$failed spare targets failed" }
puts "check_spares: all targets met"
