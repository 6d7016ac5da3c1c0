# ============================================================================
# check_cells.tcl : SLVT share and tile utilization by level
# ============================================================================

# Run from the project root, one level a session:
#   CELLS_LEVEL=tile CELLS_DB=build/tile/final.odb openroad -no_init -exit scripts/check_cells.tcl
#   CELLS_LEVEL=top  CELLS_DB=build/top/final.odb  openroad -no_init -exit scripts/check_cells.tcl
# CELLS_RECORD names a file for the level's counts. The top session reads
# CELLS_TILE_RECORD, when given, for a figure over the whole block.
# Exit status 1 on any FAIL.

source flow/tile/settings.tcl

set level    [expr {[info exists ::env(CELLS_LEVEL)] ? $::env(CELLS_LEVEL) : "tile"}]
set defaults {tile build/tile/final.odb top build/top/final.odb}
set db_file  [expr {[info exists ::env(CELLS_DB)] ? $::env(CELLS_DB) : [dict get $defaults $level]}]
set record   [expr {[info exists ::env(CELLS_RECORD)] ? $::env(CELLS_RECORD) : ""}]
set masters  {tile rx_timing_tile top rx_timing}
set slvt_tag _ASAP7_75t_SL
set failed   0

proc verdict {ok text} {
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr ::failed }
}
proc pct {part whole} { return [format %.1f [expr {100.0 * $part / $whole}]] }

if {![dict exists $masters $level]} {
    puts "FAIL input: CELLS_LEVEL is $level, not tile or top"
    exit 1
}
if {![file exists $db_file]} {
    puts "FAIL input: $db_file does not exist"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne [dict get $masters $level]} {
    puts "FAIL input: $db_file holds [$block getName], not [dict get $masters $level]"
    exit 1
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Fill, decap and taps are left out by LEF class and by name, because the
# ASAP7 decaps are SPACER cells like the fill.
set cells 0
set taps  0
set macros 0
set cell_area 0.0
set tap_area  0.0
array set flavour {L 0 SL 0 R 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[$master isBlock]} { incr macros; continue }
    if {![string match CORE* $type]} continue
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> tag]} { incr flavour($tag) } else { incr flavour(other) }
}
set slvt $flavour(SL)

puts [format "%-6s %s" $level $db_file]
puts [format "  standard cells %8d   taps %6d   macros %3d" $cells $taps $macros]
puts [format "  LVT %8d   SLVT %8d   RVT %8d   other %6d" $flavour(L) $flavour(SL) $flavour(R) $flavour(other)]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
if {$cells == 0} {
    verdict 0 "$level SLVT share: no standard cells in $db_file"
} else {
    verdict [expr {double($slvt) / $cells <= $slvt_share_max}] \
        "$level SLVT share: $slvt of $cells cells, [pct $slvt $cells]%, limit [pct $slvt_share_max 1]%"
}

# The whole block counts every tile instance with the tile's own cells.
if {$level eq "top" && [info exists ::env(CELLS_TILE_RECORD)]} {
    set tile_record $::env(CELLS_TILE_RECORD)
    if {![file exists $tile_record]} {
        verdict 0 "block SLVT share: $tile_record does not exist"
    } else {
        set in [open $tile_record]
        set tile_counts [read $in]
        close $in
        if {![dict exists $tile_counts cells] || ![dict exists $tile_counts slvt] || $macros == 0} {
            verdict 0 "block SLVT share: no tile counts in $tile_record or no tile instances"
        } else {
            set all  [expr {$cells + $macros * [dict get $tile_counts cells]}]
            set fast [expr {$slvt + $macros * [dict get $tile_counts slvt]}]
            verdict [expr {double($fast) / $all <= $slvt_share_max}] \
                "block SLVT share: $fast of $all cells with $macros tiles, [pct $fast $all]%, limit [pct $slvt_share_max 1]%"
        }
    }
}

# ----------------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------------
# The starting target is held by the floorplan check. This reports the
# database's own figure, which has no limit.
if {$level eq "tile"} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0 || $cell_area <= 0} {
        verdict 0 "tile utilization: core area $core_area um2, cell area $cell_area um2"
    } else {
        puts [format "NOTE tile utilization: %.1f um2 of cells on %.1f um2 of core, %s%% (%s%% with taps), starting target %s%%" \
            $cell_area $core_area [pct $cell_area $core_area] [pct [expr {$cell_area + $tap_area}] $core_area] \
            [pct $tile_utilization 1]]
    }
}

if {$record ne ""} {
    file mkdir [file dirname $record]
    set out [open $record w]
    puts $out [list level $level db $db_file cells $cells slvt $slvt taps $taps cell_area $cell_area]
    close $out
}

if {$failed} {
    puts "check_cells: $failed $level items failed"
    exit 1
}
puts "check_cells: $level items met"
