# ============================================================================
# cts.tcl : H-tree to the tiles, strip trees balanced to the tiles
# ============================================================================

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/tile_libraries.tcl
source flow/top/strip_group.tcl
read_db $build/5_place.odb
set sdc_file $::env(TOP_FLOW_SDC)
source flow/common/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
set_thread_count $threads

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Leaves and band row
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] $pin]
}
set leaves [lsort -integer -index 0 $leaves]
if {[llength $leaves] != 16} { utl::error FLW 50 "[llength $leaves] tile clock pins, not 16" }

set tile_top [[[$block findInst u_tile_0] getBBox] yMax]
set band_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $tile_top} { lappend band_rows [[$row getBBox] yMin] }
}
set band_rows [lsort -integer -unique $band_rows]
set tree_y [lindex $band_rows $htree_row]
set row_starts {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $tree_y} { lappend row_starts [[$row getBBox] xMin] }
}
set row_x0 [tcl::mathfunc::min {*}$row_starts]

# Repeaters sit one row above the branch buffers, which they would meet at
# the middle of some spans.
set repeater_y [lindex $band_rows [expr {$htree_row + 1}]]

# West half in row order, east half from the strip outward, so that both
# halves branch alike about the strip's middle.
set west [lrange $leaves 0 7]
set east [lreverse [lrange $leaves 8 15]]
set strip_middle [expr {([lindex $west end 0] + [lindex $east end 0]) / 2}]

# ----------------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------------
proc place_buffer {name master x {y {}}} {
    if {$y eq ""} { set y $::tree_y }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set left [expr {$::row_x0 + round(($x - $width / 2.0 - $::row_x0) / $::site_width) * $::site_width}]
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} { set orient [$row getOrient] }
    }
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    return $inst
}

proc connect_output {inst name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Repeaters at equal steps along a branch, so that no wire is longer than
# the repeater distance and both branches of every split stay alike. The
# net that reaches the far end is returned.
proc repeat {name net from to} {
    set length [expr {abs($to - $from)}]
    set steps [expr {int(ceil(double($length) / ($::htree_repeater_distance * $::dbu)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$from + ($to - $from) * $step / double($steps)}]
        set inst [place_buffer ${name}_repeater_$step $::htree_branch_buffer $x $::repeater_y]
        [$inst findITerm A] connect $net
        set net [connect_output $inst ${name}_repeater_${step}_clk]
    }
    return $net
}

# One buffer in the middle of a run of leaves, driving the buffers of its
# two halves, or the two tile pins of a pair.
proc branch {name leaves parent_net parent_x} {
    set count [llength $leaves]
    set middle [expr {([lindex $leaves [expr {$count / 2 - 1}] 0] + [lindex $leaves [expr {$count / 2}] 0]) / 2}]
    set master [expr {$count == 2 ? $::htree_pair_buffer : $::htree_branch_buffer}]
    set inst [place_buffer $name $master $middle]
    [$inst findITerm A] connect [repeat $name $parent_net $parent_x $middle]
    set net [connect_output $inst ${name}_clk]
    if {$count == 2} {
        foreach leaf $leaves {
            set pin [lindex $leaf 1]
            $pin disconnect
            $pin connect $net
        }
    } else {
        set half [expr {$count / 2}]
        branch ${name}_0 [lrange $leaves 0 [expr {$half - 1}]] $net $middle
        branch ${name}_1 [lrange $leaves $half end] $net $middle
    }
    return $inst
}

set root [place_buffer htree_root $htree_root_buffer $strip_middle]
[$root findITerm A] connect $clock_net
set trunk [connect_output $root htree_root_clk]
branch htree_west $west $trunk $strip_middle
branch htree_east $east $trunk $strip_middle

# The strip's clk sinks hang on one more buffer at the root, whose tree
# is then built and delayed to the tiles' insertion.
set strip_y [lindex $band_rows [expr {$htree_row - 1}]]
set strip_root [place_buffer strip_clock_root $htree_branch_buffer $strip_middle $strip_y]
[$strip_root findITerm A] connect $trunk
set strip_net [connect_output $strip_root strip_clock_root_clk]

# A cell chain alone tracks the wire-dominated H-tree at one corner only:
# balanced at FF, the strip came out about 50 ps late at SS (run top-final).
# The strip's clock therefore first runs through a replica of the H-tree's
# path, repeaters of the same cell a repeater distance apart, zigzagging
# across the strip's rows, and only the rest is a cell chain.
set strip_group [$block findGroup strip]
set fence [lindex [[$strip_group getRegion] getBoundaries] 0]
set fence_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]} { lappend fence_rows [$box yMin] }
}
set fence_rows [lsort -integer -unique $fence_rows]
proc fence_row {y} {
    set best [lindex $::fence_rows 0]
    foreach row $::fence_rows { if {abs($row - $y) < abs($best - $y)} { set best $row } }
    return $best
}
set hop    [expr {round($htree_replica_distance * $dbu)}]
set inset  [expr {round(3.0 * $dbu)}]
set west_x [expr {[$fence xMin] + $inset}]
set east_x [expr {[$fence xMax] - $inset}]
set across [expr {$east_x - $west_x}]
set upper_y [expr {$strip_y - ($hop - ($strip_middle - $west_x))}]
set lower_y [expr {$upper_y - ($hop - $across)}]
if {$lower_y < [$fence yMin]} { utl::error FLW 53 "the strip is too small for the clock replica's hops" }
set replica {}
for {set stage 1} {$stage <= $htree_replica_stages} {incr stage} {
    set upper [expr {$stage % 2}]
    set x [expr {$upper ? $west_x : $east_x}]
    set y [fence_row [expr {$upper ? $upper_y : $lower_y}]]
    set inst [place_buffer strip_clock_replica_$stage $htree_branch_buffer $x $y]
    $inst setPlacementStatus PLACED
    $strip_group addInst $inst
    [$inst findITerm A] connect $strip_net
    # A net named like an instance is misread from the SPEF, so nets end in _clk.
    set strip_net [connect_output $inst [expr {$stage == $htree_replica_stages ? "strip_clk" : "strip_clock_replica_${stage}_clk"}]]
    lappend replica $inst
}
set moved 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq $root || ![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $strip_net
    incr moved
}
set tree_buffers 0
foreach inst [$block getInsts] { if {[string match htree_* [$inst getName]]} { incr tree_buffers } }
puts "CTS: H-tree of $tree_buffers buffers to 16 tile pins, $moved strip sinks on strip_clk"

# Legal sites for the tree, the band's cells moved around it
join_strip
detailed_placement
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]] || [string match strip_clock_r* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Strip trees
# ----------------------------------------------------------------------------
# Only the strip's nets and those behind its clock gates get a tree, so the
# H-tree is kept as built.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { lappend found [$gated getName] {*}[gated_nets $gated] }
        }
    }
    return $found
}
set mgmt_net [[$block findBTerm mgmt_clk] getNet]
set tree_nets [concat [list [$strip_net getName]] [gated_nets $strip_net] [list [$mgmt_net getName]] [gated_nets $mgmt_net]]
puts "CTS: trees on $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
join_strip
detailed_placement

# ----------------------------------------------------------------------------
# Strip balanced to the tiles
# ----------------------------------------------------------------------------
# The target is the mean arrival at the tiles' pins plus the insertion that
# the tile's view states for its registers, at SS, where the skew limits
# bind. The strip then comes about 10 ps early at FF, which the hold padding
# on the tiles' sample and bin inputs covers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The view states the earliest and latest register arrival behind its
# clock pin; their middle stands for the tile's mean.
proc view_insertion {view} {
    set in [open $view]
    set text [read $in]
    close $in
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { utl::error FLW 52 "$view states no time unit" }
    set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
    set ends {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 51 "$view states no $kind clock tree insertion"
        }
        lappend ends $value
    }
    return [expr {([lindex $ends 0] + [lindex $ends 1]) / 2 * $scale}]
}
# A view of a tile without its tree states no insertion, so a trial run
# on such views names one in TOP_TILE_INSERTION_PS.
if {[info exists ::env(TOP_TILE_INSERTION_PS)]} {
    set tile_insertion [expr {$::env(TOP_TILE_INSERTION_PS) * 1e-12}]
    puts "CTS: tile insertion $::env(TOP_TILE_INSERTION_PS) ps as given, not from the view"
} else {
    set tile_insertion [view_insertion [expr {$balance_corner eq "fast" ? $tile_lib_fast : $tile_lib_slow}]]
}

proc pin_arrival {pin} {
    set path [lindex [find_timing_paths -scenes slow -path_delay max -through $pin] 0]
    return [sta::time_sta_ui [$path data_arrival_time]]
}
proc leaf_mean {{corner {}}} {
    if {$corner eq ""} { set corner $::balance_corner }
    sta::worst_slack_cmd max
    set sum 0.0
    foreach leaf $::leaves {
        set vertex [lindex [[sta::find_pin [[[lindex $leaf 1] getInst] getName]/clk] vertices] 0]
        set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]}]
    }
    return [expr {$sum / [llength $::leaves]}]
}
proc strip_mean {{corner {}}} {
    if {$corner eq ""} { set corner $::balance_corner }
    set latencies [dict get [::clock_arrival::latencies [list $::tile_master]] clk]
    set sum 0.0
    dict for {pin corners} $latencies { set sum [expr {$sum + [dict get $corners $corner]}] }
    return [expr {$sum / [dict size $latencies]}]
}

set record [open $build/6_clock.txt w]
puts $record "# clock balance, written by flow/top/cts.tcl"
for {set round 0} {$round < $balance_rounds} {incr round} {
    set target [expr {[leaf_mean] + $tile_insertion + $balance_offset_ps * 1e-12}]
    set strip  [strip_mean]
    set short  [expr {($target - $strip) * 1e12}]
    puts $record [format "round %2d  target %.1f ps  strip registers %.1f ps  short %.1f ps" \
        $round [expr {$target * 1e12}] [expr {$strip * 1e12}] $short]
    if {$short < $balance_step_ps} break
    set added [insert_buffer -buffer_cell $balance_buffer -net [get_nets [$strip_net getName]] \
        -buffer_name strip_clock_delay_$round -net_name strip_clock_delay_${round}_y]
    estimate_parasitics -placement
}

# The other corner, for the record
set other [expr {$balance_corner eq "fast" ? "slow" : "fast"}]
set other_lib [expr {$other eq "fast" ? $tile_lib_fast : $tile_lib_slow}]
if {![info exists ::env(TOP_TILE_INSERTION_PS)]} {
    set other_target [expr {[leaf_mean $other] + [view_insertion $other_lib]}]
    puts $record [format "%s: tiles' registers %.1f ps  strip registers %.1f ps  strip late by %.1f ps" \
        $other [expr {$other_target * 1e12}] [expr {[strip_mean $other] * 1e12}] \
        [expr {([strip_mean $other] - $other_target) * 1e12}]]
}
close $record
join_strip
detailed_placement
check_placement -verbose
global_connect

report_clock_skew -setup -scenes slow
write_db $build/6_1_tree.odb
