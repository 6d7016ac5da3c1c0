# ============================================================================
# finish.tcl : ECO fill, final database, netlist and parasitics
# ============================================================================

source flow/common/stage.tcl
source flow/common/extract.tcl
set out  $::env(STAGE_OUT)
set stem [file rootname $out]

# ----------------------------------------------------------------------------
# Fill of the gaps left around the new cells
# ----------------------------------------------------------------------------
# The prefix keeps the new fill's names apart from release 1.0.1's.
set filler_cells {}
foreach vt $vt_flavours {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO_FILLER_ $filler_cells

# The database was read back from DEF, which carries no global connection
# rules, so the top's rules are given again before the new fill is tied.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set untied 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr untied }
    }
}
if {$untied} { utl::error FLW 317 "ECO: $untied supply pins on no net after global_connect" }
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views of the layout
# ----------------------------------------------------------------------------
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
