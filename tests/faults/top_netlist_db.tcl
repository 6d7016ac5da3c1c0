# ============================================================================
# top_netlist_db.tcl : synthesised top linked and written as final database
# ============================================================================
# Build step of a deliberate test bug. It runs in the copy that the fault is
# planted in and replaces that copy's build/top/final.odb, so every path here
# stays relative.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef build/tile/views/rx_timing_tile.lef

read_verilog build/top/1_synth.v
link_design rx_timing

write_db build/top/final.odb
