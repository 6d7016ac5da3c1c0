#!/bin/bash
# ============================================================================
# gds.sh : stream a final DEF to GDS with the cell layouts merged
# ============================================================================
# usage: gds.sh DESIGN DEF OUT.gds "LEF..." "GDS..."
set -euo pipefail

design=$1
def=$2
out=$3
lefs=$4
gds_files=$5
platform=$FLOW_HOME/platforms/asap7

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there; streamed from elsewhere the GDS loses its vias.
folder=$(cd "$(dirname "$def")" && pwd)
cp "$platform/lef/asap7_tech_1x_201209.lef" "$folder/klayout_tech.lef"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$folder/klayout.lyt" \
    --lef-files "$folder/klayout_tech.lef" $lefs \
    --reference-dir "$folder" \
    --map-files

klayout -zz -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd out_file="$out" \
    -rd tech_file="$folder/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
