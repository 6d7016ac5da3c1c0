# ============================================================================
# scan_shift.tcl : structural trace of the scan chains
# ============================================================================

set netlists $::env(SCAN_NETLISTS)
set design   $::env(SCAN_DESIGN)
set chains   $::env(SCAN_CHAINS)
set out_dir  $::env(SCAN_OUT)
set stitched {}
if {[info exists ::env(SCAN_LENGTHS)]} { set stitched $::env(SCAN_LENGTHS) }

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                      SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
foreach netlist $netlists { read_verilog $netlist }
if {![link_design $design]} {
    puts "ERROR: $design does not link"
    exit 1
}
set top [sta::top_instance]

# ----------------------------------------------------------------------------
# Net walks
# ----------------------------------------------------------------------------
proc top_net {port} {
    set pin [$::top find_pin $port]
    if {$pin eq "NULL"} { return "" }
    return [[$pin term] net]
}

proc output_pin {inst} {
    set pins [$inst pin_iterator]
    set found ""
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] eq "output"} { set found $pin }
    }
    $pins finish
    return $found
}

proc is_scan_flop {inst} {
    set cell [$inst liberty_cell]
    return [expr {$cell ne "NULL" && [string match SDFH* [$cell name]]}]
}

# Scan loads of a net, reached through buffers and inverters: SI pins of
# scan flops and scan_out ports, each with the inverters passed.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {$net eq "" || $net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_top_level_port]} {
                if {[sta::pin_direction $pin] eq "output" && [regexp {^scan_out\[\d+\]$} [get_full_name $pin]]} {
                    lappend found [list port [get_full_name $pin] $inversions]
                }
                continue
            }
            if {![$pin is_leaf] || ![$pin is_load]} continue
            set inst [$pin instance]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL"} continue
            if {[is_scan_flop $inst]} {
                if {[$pin port_name] eq "SI"} { lappend found [list flop $inst $inversions] }
            } elseif {[$cell is_buffer] || [$cell is_inverter]} {
                set next [output_pin $inst]
                if {$next ne ""} {
                    lappend queue [list [$next net] [expr {$inversions + [$cell is_inverter]}]]
                }
            }
        }
        $pins finish
    }
    return $found
}

# Driver of a net back through buffers, for the scan enables.
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_top_level_port] && [sta::pin_direction $pin] eq "input"} {
                set driver port:[get_full_name $pin]
            } elseif {[$pin is_leaf] && [$pin is_driver]} {
                set driver $pin
            }
        }
        $pins finish
        if {$driver eq "" || [string match port:* $driver]} { return $driver }
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} { return "cell:[get_full_name $inst]" }
        if {![$cell is_buffer]} { return "cell:[get_full_name $inst] ([$cell name])" }
        set input [$inst find_pin A]
        if {$input eq "NULL"} { return "cell:[get_full_name $inst] ([$cell name])" }
        set net [$input net]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
file mkdir $out_dir
set trace    [open $out_dir/trace.txt w]
set expected [open $out_dir/expected.txt w]
set order    [open $out_dir/order.txt w]
set on_chain [dict create]
set failed   0

for {set chain 0} {$chain < $chains} {incr chain} {
    set net [top_net "scan_in\[$chain\]"]
    set length    0
    set inverters 0
    set status    ""
    set bad_enable 0
    if {$net eq "" || $net eq "NULL"} { set status "no scan_in\[$chain\] net" }
    while {$status eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            set status "open after $length flops"
            break
        }
        if {[llength $loads] > 1} {
            set names {}
            foreach load $loads { lappend names [get_full_name [lindex $load 1]] }
            set status "forks after $length flops into [join [lrange $names 0 3] {, }]"
            break
        }
        lassign [lindex $loads 0] kind object inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set status "ends at $object"
            } elseif {$length == 0} {
                set status "holds no flops"
            } else {
                set status traced
            }
            break
        }
        set name [get_full_name $object]
        if {[dict exists $on_chain $name]} {
            set status "reaches $name twice, a loop"
            break
        }
        dict set on_chain $name $chain
        incr length
        puts $order "$chain $length $name"
        if {[source_port [[$object find_pin SE] net]] ne "port:scan_enable"} { incr bad_enable }
        set net [[$object find_pin QN] net]
    }
    if {$status eq "traced" && $bad_enable > 0} {
        set status "$bad_enable flops with SE not on scan_enable"
    }
    set reference [lindex $stitched $chain]
    if {$status eq "traced" && [string is integer -strict $reference] && $reference != $length} {
        set status "stitched with $reference flops"
    }
    if {$status ne "traced" && [set out_net [top_net "scan_out\[$chain\]"]] ne ""} {
        set driver [source_port $out_net]
        if {$driver ne ""} { append status ", scan_out\[$chain\] from [string range $driver 5 end]" }
    }
    set polarity [expr {($length + $inverters) % 2}]
    if {$status eq "traced"} {
        puts $expected "$chain $length $polarity"
    } else {
        puts $expected "$chain -1 0"
        incr failed
    }
    puts $trace [format "chain %-2d length %-5d inverters %-3d polarity %d  %s" \
        $chain $length $inverters $polarity $status]
}

# ----------------------------------------------------------------------------
# Flops off the chains
# ----------------------------------------------------------------------------
# Spare flip-flops stay off the chains by plan (specification, section
# 7.3) while they drive nothing. A spare that a fix has put to use counts
# like any other register.
proc unused_spare {inst} {
    if {![regexp {(^|/)spare_[^/]*$} [get_full_name $inst]]} { return 0 }
    set pin [output_pin $inst]
    if {$pin eq ""} { return 1 }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} { return 1 }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        if {[$pins next] ne $pin} { incr loads }
    }
    $pins finish
    return [expr {$loads == 0}]
}

set scan_flops 0
set off_chain  {}
set plain      0
set spares     0
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    if {[is_scan_flop $inst] && [unused_spare $inst]} {
        incr spares
        continue
    }
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $on_chain [get_full_name $inst]]} { lappend off_chain [get_full_name $inst] }
    } elseif {[regexp {^(DFF|SDF)} [$cell name]]} {
        incr plain
    }
}
puts $trace [format "scan flops %d, on chains %d, off chains %d, plain flops %d, spare flops %d" \
    $scan_flops [dict size $on_chain] [llength $off_chain] $plain $spares]
foreach name [lrange $off_chain 0 9] { puts $trace "off chain $name" }
if {[llength $off_chain] > 0} { incr failed }

close $trace
close $expected
close $order
exit [expr {$failed > 0}]
