# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# scan_replace crashes on ASAP7, so the swap is done on the database: each
# DFFHQNxN becomes SDFHxN with the same name, clock, data and output, and
# its scan enable on the given net. Flops whose names match an exclude
# pattern, and every flop of another kind, stay out of the chains.
proc scan_swap {block enable_net exclude} {
    set db [ord::get_db]
    set swapped {}
    set kept {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFL} $master]} {
            utl::error FLW 30 "$name is a falling-edge flop ($master), which the chains do not handle"
        }
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
            if {[regexp {^DFF} $master]} { lappend kept "$name ($master)" }
            continue
        }
        set excluded 0
        foreach pattern $exclude { if {[string match $pattern $name]} { set excluded 1 } }
        if {$excluded} {
            lappend kept "$name ($master)"
            continue
        }

        set nets [dict create]
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} { $group addInst $scan }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        lappend swapped $scan
    }
    return [list $swapped $kept]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Drivers left without loads once a port is taken over (the tie cell and the
# buffer that the RTL's constant scan_out had).
proc scan_remove_dangling {net} {
    if {[$net getBTermCount] > 0} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr outputs }
        }
        if {$outputs == 0} {
            odb::dbInst_destroy $inst
            foreach input $inputs { scan_remove_dangling $input }
        }
    }
}

# One chain through the given flops, from the scan_in net to the scan_out
# port: down the west half of their span and back up the east half, so that
# it starts and ends near the north edge where the ports are.
proc scan_stitch {block flops in_net out_bterm} {
    set placed {}
    foreach inst $flops { lappend placed [concat [scan_centre $inst] [list $inst]] }
    set by_x [lsort -integer -index 0 $placed]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set up   [lsort -integer -index 1 [lrange $by_x $half end]]

    set previous $in_net
    foreach entry [concat $down $up] {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst]
    }

    set old [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old ne "NULL" && $old ne $previous} { scan_remove_dangling $old }
    return [llength $flops]
}

# The clock port that reaches a flop's clock pin, through buffers,
# inverters and clock gates.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[$net getBTermCount] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set term [$gate findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return ""
}
