# ============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ============================================================================

source flow/common/stage.tcl
source flow/common/extract.tcl
set out $::env(STAGE_OUT)
set stem [file rootname $out]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap cells of every flavour in use, since each needs its own
# implant next to it.
set filler_cells {}
foreach vt $vt_flavours {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views of the layout
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out
write_def $stem.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stem.v

extract_corners $stem.spef
report_worst_slack -max
report_worst_slack -min
