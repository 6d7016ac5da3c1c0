# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================

source flow/common/stage.tcl
set out $::env(STAGE_OUT)

detailed_route -output_drc [file rootname $out]_drc.rpt \
    -or_seed 1 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports only.
check_antennas -report_file [file rootname $out]_antenna.rpt

write_db $out
