#!/bin/bash
# voq_top GDS from the final DEF, with the kit's cell layouts and the routed slice
set -euo pipefail
build=$1
slice_gds=$2
final=$build/final
flow_home=${FLOW_HOME:-/opt/orfs/flow}

if [ ! -f "$slice_gds" ]; then
  echo "no slice layout at $slice_gds: the top GDS waits for it" >&2
  exit 1
fi

kit() { tclsh <<<"source flow/common/kit.tcl; puts $1"; }
platform=$(kit '$platform')
read -r -a lefs <<<"$(kit '[concat $tech_lef $cell_lefs]')"
read -r -a layouts <<<"$(kit '[lmap vt $vt_list { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]')"
lefs+=("$SLICE_LEF")
layouts+=("$slice_gds")

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written there.
python3 "$flow_home/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$final/voq_top.lyt" --lef-files "${lefs[@]}" --reference-dir "$final"

# The slice layout holds the SRAM models as empty cells, which the kit ships without a layout.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=voq_top -rd in_def="$final/voq_top.def" -rd in_files="${layouts[*]}" \
  -rd seal_file= -rd out_file="$final/voq_top.new.gds" -rd tech_file="$final/voq_top.lyt" -rd layer_map= \
  -r "$flow_home/util/def2stream.py"
mv "$final/voq_top.new.gds" "$final/voq_top.gds"
