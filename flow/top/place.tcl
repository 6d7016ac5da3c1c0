# ============================================================================
# place.tcl : port buffers, fenced strip, placement and repair
# ============================================================================

source flow/top/settings.tcl

# The flow-mode SDC leaves scan_enable free, so its broadcast gets a port
# buffer and slew repair like every other net.
set sdc_file $::env(TOP_FLOW_SDC)

# ----------------------------------------------------------------------------
# Views, slow and fast corners
# ----------------------------------------------------------------------------
source flow/common/asap7.tcl
source flow/top/tile_libraries.tcl

read_db $build/4_pdn.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strip scan flops
# ----------------------------------------------------------------------------
# Chains 8 and 9 hold the strip's clk and mgmt_clk flops. The crossing
# synchronizers stay out, so that no chain ends on a first stage.
source flow/common/scan.tcl
set scan_enable_net [[$block findBTerm scan_enable] getNet]
lassign [scan_swap $block $scan_enable_net $scan_exclude] scan_flops scan_kept
puts "Place: [llength $scan_flops] strip flops swapped to scan, [llength $scan_kept] left out"

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $threads

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs that reach only the tiles' pins when the
# tile has no Liberty view, and inputs under case analysis. Clocks get the
# tree's own root buffer, and tied or unread ports never switch.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set added {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name  [$bterm getName]
    set terms [$net getITerms]
    if {$name in $clock_ports || [llength $terms] == 0} continue
    if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} continue
    if {[$bterm getIoType] eq "OUTPUT" && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} continue

    # insert_buffer crashes while making up a name, so each is given one.
    set index [llength $added]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    lappend added $name
}
set record [open $build/5_port_buffers.txt w]
puts $record "# ports buffered by insert_buffer after buffer_ports, written by flow/top/place.tcl"
puts $record [join $added \n]
close $record
puts "Place: insert_buffer added port buffers on [llength $added] ports, listed in $build/5_port_buffers.txt"

# ----------------------------------------------------------------------------
# Strip fence
# ----------------------------------------------------------------------------
# Drawn by the north ports, the strip's logic would spread along the north
# band over the inner tiles. Every cell that is not a port buffer or a tap
# is held to the strip's columns, bands included.
set tile_bottom [[[$block findInst u_tile_0] getBBox] yMin]
set tile_top    [[[$block findInst u_tile_0] getBBox] yMax]
set strip_x0 {}
set strip_x1 {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tile_bottom || [$box yMin] >= $tile_top} continue
    lappend strip_x0 [$box xMin]
    lappend strip_x1 [$box xMax]
}
set strip_x0 [tcl::mathfunc::min {*}$strip_x0]
set strip_x1 [tcl::mathfunc::max {*}$strip_x1]
set die      [$block getDieArea]
set region   [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_x0 [$die yMin] $strip_x1 [$die yMax]
set group [odb::dbGroup_create $region strip]

set fenced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set at_port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match BUF* [$master getName]] && [llength [$net getBTerms]]} { set at_port 1 }
    }
    if {$at_port} continue
    $group addInst $inst
    incr fenced
}
set dbu [$block getDbUnitsPerMicron]
puts "Place: $fenced strip cells fenced to x [expr {double($strip_x0) / $dbu}] to [expr {double($strip_x1) / $dbu}] um"

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
source flow/top/strip_group.tcl

# The net between a port and its buffer keeps exactly that buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set_dont_touch [get_nets [$net getName]]
}

global_placement -timing_driven -density $place_density

set chains [dict create]
foreach inst $scan_flops { dict lappend chains [scan_clock_port $inst] $inst }
set record [open $build/5_scan_chains.txt w]
puts $record "# strip scan chains, written by flow/top/place.tcl"
foreach {clock chain} $scan_chain_of_clock {
    if {![dict exists $chains $clock]} { utl::error FLW 41 "no scan flops on $clock" }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out_net ne "NULL"} { $out_net setDoNotTouch 0 }
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {[$in_port getNet] eq "NULL"} { $in_port connect [odb::dbNet_create $block "scan_in_$chain"] }
    set length [scan_stitch $block [dict get $chains $clock] [$in_port getNet] [$block findBTerm "scan_out\[$chain\]"]]
    puts $record "chain $chain  clock $clock  flops $length"
    dict unset chains $clock
}
foreach clock [dict keys $chains] {
    utl::error FLW 42 "[llength [dict get $chains $clock]] scan flops on '$clock' belong to no chain"
}
foreach flop $scan_kept { puts $record "kept $flop" }
close $record

# The strip's chain ports had no logic before stitching, so they get their
# port buffers here. insert_buffer serves the input; on the output it would
# leave the port beside the buffer, so that buffer is wired by hand.
set db [ord::get_db]
foreach {clock chain} $scan_chain_of_clock {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$in_port getNet] getName]] \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
    # insert_buffer may hand the old net object to the buffer's output, so
    # the port's net is looked up again (run closing-1 held the wrong one).
    set_dont_touch [get_nets [[$in_port getNet] getName]]

    # The last flop's output also feeds its own logic, so the port moves to
    # a net of its own behind the buffer.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set chain_net [$port getNet]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    $port disconnect
    $port connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$chain]
    set pin [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 2 * [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    set_dont_touch [get_nets [$port_net getName]]
}
global_connect
estimate_parasitics -placement
repair_design
join_strip
detailed_placement

# Timing repair
estimate_parasitics -placement
puts "Place: before timing repair, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Spare cells, placed before the last legalization
puts "Place: before the spares, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
source flow/top/spares.tcl

# Hold waits for the clock trees: with ideal clocks here, the tiles' views
# already hold their own insertion while the strip's registers hold none.
join_strip
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Summary, flow mode
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
puts "Place: flow mode, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, tiles [expr {$tile_timed ? "timed by their view" : "untimed"}]"

write_db $build/5_place.odb
