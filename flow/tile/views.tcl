# ============================================================================
# views.tcl : tile abstract and timing views for the top
# ============================================================================

source flow/tile/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views  build/tile/views
set corner $::env(TILE_VIEW)
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the tile uses is blocked whole, so the top routes over it
# on M7 alone. The M6 straps stay pins of VDD and VSS.
if {$corner eq "abstract"} {
    read_db build/tile/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$tile_design.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view, one corner a session
# ----------------------------------------------------------------------------
# With several corners loaded every view gets the slow clock-to-output.
set tag [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
    foreach file [list \
        AO_${vt}VT_${tag}_nldm_211120.lib.gz \
        INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz \
        SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
}
read_db build/tile/final.odb
read_spef build/tile/final.spef

# The clock port's driving cell would be counted into every arc, so the
# functional SDC is read from copies without set_driving_cell.
file mkdir $views/sdc
foreach name {rx_timing_tile.sdc rx_timing_tile_func.sdc} {
    set in [open constraints/$name]
    set text [read $in]
    close $in
    set out [open $views/sdc/$name w]
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $out $line }
    }
    close $out
}
set ::clock_tree_built 1
set sdc_file $views/sdc/rx_timing_tile_func.sdc
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

set view $views/${tile_design}_$corner.lib
write_timing_model -library_name ${tile_design}_$corner -cell_name $tile_design $view
