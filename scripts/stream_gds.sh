#!/usr/bin/env bash
# Streams a DEF to GDS with the kit's cell layouts, through the flow's own merge script
# Usage: stream_gds.sh DEF GDS (FLOW_HOME set)
set -euo pipefail

definition=$(realpath "$1")
stream=$2
platform=$FLOW_HOME/platforms/asap7
layout_tech=${stream%.gds}.lyt
log=${stream%.gds}.klayout.log

# Technology file
# klayout counts the LEF paths in a .lyt from the DEF's folder, so the paths
# are written relative to it.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$layout_tech" \
    --reference-dir "$(dirname "$definition")" \
    --lef-files \
        "$platform/lef/asap7_tech_1x_201209.lef" \
        "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$platform/lef/fakeram_256x128.lef" \
        "$platform/lef/fakeregfile_128x64.lef"

# Merge
# The kit ships no layout for either SRAM, so both stay empty cells.
status=0
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=lemur_bha \
    -rd in_def="$definition" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= \
    -rd out_file="$stream" \
    -rd tech_file="$layout_tech" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py" > "$log" 2>&1 || status=$?
cat "$log"

# A LEF that klayout did not find drops the signal vias and leaves cells
# without pins, with warnings only, so those warnings fail the stream too.
if [ "$status" -ne 0 ] || grep -E "Macro not found in LEF|Invalid via name|Cannot determine routing layers" "$log"; then
    rm -f "$stream"
    echo "stream of $definition failed"
    exit 1
fi
