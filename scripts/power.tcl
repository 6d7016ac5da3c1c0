# ============================================================================
# power.tcl : standard-cell power of one run from its VCD
# ============================================================================

# Run from the project root with OpenSTA:
#   POWER_RUN=idle POWER_VCD=... sta -no_init -no_splash -exit scripts/power.tcl
# Prints "POWER <run> <total mW> <share of pins annotated>" and writes the
# report next to the VCD. Exit status 1 on any missing input or short annotation.

proc fail {message} {
    puts "POWER FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file]} { fail "missing file $file" }
    return $file
}

set run           [setting POWER_RUN]
set vcd_file      [readable [setting POWER_VCD]]
set vcd_scope     [setting POWER_SCOPE]
set top_netlist   [readable [setting POWER_TOP_NETLIST]]
set tile_netlist  [readable [setting POWER_TILE_NETLIST]]
set sdc_file      [readable [setting POWER_SDC]]
set min_annotated [setting POWER_MIN_ANNOTATED]
set report_file   [setting POWER_REPORT]
set top_spef      [expr {[info exists ::env(POWER_TOP_SPEF)] ? $::env(POWER_TOP_SPEF) : ""}]
set tile_spef     [expr {[info exists ::env(POWER_TILE_SPEF)] ? $::env(POWER_TILE_SPEF) : ""}]

# ----------------------------------------------------------------------------
# Typical corner, every threshold flavour
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# The kit's warning list is written for OpenROAD, whose command this is.
proc suppress_message {tool id} { suppress_msg $id }
source $platform_dir/liberty_suppressions.tcl
foreach vt {R L SL} {
    foreach file [list \
        AO_${vt}VT_TT_nldm_211120.lib.gz \
        INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
        OA_${vt}VT_TT_nldm_211120.lib.gz \
        SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
        SEQ_${vt}VT_TT_nldm_220123.lib] {
        read_liberty [readable $platform_dir/lib/NLDM/asap7sc7p5t_$file]
    }
}

# ----------------------------------------------------------------------------
# Netlists, the tile linked in as a module
# ----------------------------------------------------------------------------
# No Liberty view of the tile is read, so its clock tree and gates are
# cells of the design and count in both runs.
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design rx_timing]} { fail "rx_timing does not link" }

set tiles [get_cells -filter "ref_name == rx_timing_tile" *]
if {[llength $tiles] != 16} { fail "[llength $tiles] instances of rx_timing_tile, not 16" }

read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$top_spef ne "" || $tile_spef ne ""} {
    if {$top_spef eq "" || $tile_spef eq ""} { fail "SPEF is needed for both levels or for none" }
    read_spef [readable $top_spef]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] [readable $tile_spef]
    }
    set parasitics "SPEF"
} else {
    set parasitics "none, pin loads only"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_vcd -scope $vcd_scope $vcd_file

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]

set annotated 0
set pins 0
foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        fail "unread line in the annotation report: $line"
    }
    incr pins $count
    if {$origin eq "vcd"} { incr annotated $count }
}
if {$pins == 0} { fail "no pins in the annotation report" }
set annotated_pct [expr {100.0 * $annotated / $pins}]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set result [sta::design_power [sta::cmd_scene]]
if {[llength $result] < 16} { fail "design power has [llength $result] fields" }
lassign [lrange $result 0 3]   internal switching leakage total
set sequential_mw    [expr {1e3 * [lindex $result 7]}]
set combinational_mw [expr {1e3 * [lindex $result 11]}]
set clock_mw         [expr {1e3 * [lindex $result 15]}]
set total_mw         [expr {1e3 * $total}]
if {!($total_mw > 0.0)} { fail "total power is $total_mw mW" }

set report [open $report_file w]
puts $report "run            $run"
puts $report "activity       $vcd_file, scope $vcd_scope"
puts $report "netlists       $top_netlist, $tile_netlist"
puts $report "constraints    $sdc_file"
puts $report "parasitics     $parasitics"
puts $report [format "annotated      %d of %d pins (%.2f%%)" $annotated $pins $annotated_pct]
puts $report [format "internal_mw    %.4f" [expr {1e3 * $internal}]]
puts $report [format "switching_mw   %.4f" [expr {1e3 * $switching}]]
puts $report [format "leakage_mw     %.4f" [expr {1e3 * $leakage}]]
puts $report [format "sequential_mw  %.4f" $sequential_mw]
puts $report [format "combinational_mw %.4f" $combinational_mw]
puts $report [format "clock_mw       %.4f" $clock_mw]
puts $report [format "total_mw       %.4f" $total_mw]
puts $report ""
puts $report $annotation
close $report
report_power >> $report_file

if {$annotated_pct < $min_annotated} {
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set missing [sta::redirect_string_end]
    set list_file [file rootname $report_file]_unannotated.txt
    set handle [open $list_file w]
    puts $handle $missing
    close $handle
    fail [format "%s: %.2f%% of pins annotated, under %s%% (list in %s)" \
        $run $annotated_pct $min_annotated $list_file]
}

puts [format "POWER %s %.4f %.2f" $run $total_mw $annotated_pct]
