# ============================================================================
# def_to_odb.tcl : spliced DEF read back into a database
# ============================================================================

source flow/top/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(STAGE_OUT)
