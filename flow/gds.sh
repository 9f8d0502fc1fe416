#!/bin/bash
# GDS of the final layout: the DEF streamed by KLayout with the cells' layouts merged in
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
work=$FLOW_OUT/klayout
mkdir -p "$work"

# technology
# The .lyt lists the LEFs relative to the DEF's folder, or the GDS silently loses its vias.
declare -A vt_tags=([LVT]=L [RVT]=R [SLVT]=SL)
cell_lefs=()
cell_gds=()
for vt in $VT_ORDER; do
  cell_lefs+=("$platform/lef/asap7sc7p5t_28_${vt_tags[$vt]}_1x_220121a.lef")
  cell_gds+=("$platform/gds/asap7sc7p5t_28_${vt_tags[$vt]}_220121a.gds")
done
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --reference-dir "$FLOW_OUT" \
  --lef-files "$work/klayout_tech.lef" "${cell_lefs[@]}" "$platform/lef/$MACRO_MASTER.lef"

# stream
# The SRAM macro ships without a layout, so its cell stays an empty box.
GDS_ALLOW_EMPTY="$MACRO_MASTER" klayout -zz -rd design_name="$DESIGN_TOP" -rd in_def="$FLOW_OUT/6_final.def" \
  -rd in_files="${cell_gds[*]}" -rd seal_file="" -rd out_file="$FLOW_OUT/6_final.partial.gds" \
  -rd tech_file="$work/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
mv "$FLOW_OUT/6_final.partial.gds" "$FLOW_OUT/6_final.gds"
