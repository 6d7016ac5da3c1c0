# ============================================================================
# cts.tcl : H-tree to the tiles, strip trees balanced to the tiles
# ============================================================================

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/tile_libraries.tcl
source flow/top/strip_group.tcl
source flow/top/clock_balance.tcl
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

# Double spacing on the hand-built tree's nets. Pair nets of equal length
# differed by up to 3.6 ps at SS with their neighbours' coupling (run
# record top-final-2), so the router keeps other wires a track away.
create_ndr -name $htree_ndr -spacing $htree_ndr_spacing
set spaced 0
foreach net [$block getNets] {
    if {[regexp {^(htree_|strip_clock_replica_).*_clk$} [$net getName]] || [$net getName] eq "strip_clock_root_clk"} {
        assign_ndr -ndr $htree_ndr -net [$net getName]
        incr spaced
    }
}
puts "CTS: $htree_ndr on $spaced tree nets"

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

# ----------------------------------------------------------------------------
# Hold padding on the tile links and scan inputs into the strip
# ----------------------------------------------------------------------------
# The strip's link registers capture from tiles 7 and 15 across one
# channel. Their hold at FF rests on the strip's balance, which is set at
# SS, and missed by up to 3.6 ps at sign-off and 12 ps in flat timing (run
# record top-final-2, trial top-final-3). Delay cells therefore go in front
# of each such register's D pin, next to it, until the endpoint keeps the
# link margin at FF. Only endpoints with setup slack to spare take them.
# The pads stay free: hold repair must still buffer the pad's net, and
# setup repair has no reason to touch these paths.
#
# The scan inputs into the strip take the same pads. Their hold counts from
# the mean arrival of the block's registers, which flat timing puts 3.3 ps
# earlier than sign-off on the tile views does, and one of them read
# -0.3 ps there where sign-off read +2.9 ps (run record top-final-4).
proc link_ends {} {
    set ends {}
    set starts [list [get_cells {u_tile_7 u_tile_15}] [get_ports scan_in*]]
    foreach from $starts {
        foreach path [find_timing_paths -scenes fast -path_delay min -from $from \
                -group_path_count 4000 -endpoint_path_count 1 -slack_max $::strip_link_hold_margin] {
            set pin [$path pin]
            if {[string match u_tile_* [get_full_name $pin]] || [get_property $pin is_port]} continue
            lappend ends $pin
        }
    }
    return $ends
}
proc end_slack {pin scene kind} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $kind -to $pin] 0]
    return [sta::time_sta_ui [$path slack]]
}
set pads {}
set skipped {}
for {set round 1} {$round <= $strip_link_pad_rounds} {incr round} {
    set ends [link_ends]
    if {![llength $ends]} break
    foreach pin $ends {
        if {[end_slack $pin slow max] < $strip_link_setup_reserve} {
            if {[lsearch -exact $skipped [get_full_name $pin]] < 0} { lappend skipped [get_full_name $pin] }
            continue
        }
        set register [sta::sta_to_db_inst [$pin instance]]
        lassign [$register getLocation] x y
        set name strip_link_pad_[llength $pads]
        insert_buffer -buffer_cell $strip_link_pad_cell -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_d
        lappend pads [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    }
    estimate_parasitics -placement
}
set short [llength [link_ends]]
puts $record [format "strip links: %d pads, %d endpoints short of %.0f ps hold at FF, %d skipped for setup" \
    [llength $pads] $short $strip_link_hold_margin [llength $skipped]]
close $record
join_strip
detailed_placement
check_placement -verbose
global_connect

report_clock_skew -setup -scenes slow
write_db $build/6_1_tree.odb
