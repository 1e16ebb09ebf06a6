#!/bin/bash
# voq_slice GDS from the final DEF, cells kept as instances of the kit's layouts
set -euo pipefail
build=$1
final=$build/final
flow_home=${FLOW_HOME:-/opt/orfs/flow}

kit() { tclsh <<<"source flow/common/kit.tcl; source flow/common/slice.tcl; puts $1"; }
platform=$(kit '$platform')
read -r -a lefs <<<"$(kit '[concat $tech_lef $cell_lefs $macro_lefs]')"
read -r -a layouts <<<"$(kit '[lmap vt $vt_list { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]')"

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written there.
python3 "$flow_home/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$final/voq_slice.lyt" --lef-files "${lefs[@]}" --reference-dir "$final"

GDS_ALLOW_EMPTY=$(kit '$gds_allow_empty') klayout -zz \
  -rd design_name=voq_slice -rd in_def="$final/voq_slice.def" -rd in_files="${layouts[*]}" \
  -rd seal_file= -rd out_file="$final/voq_slice.new.gds" -rd tech_file="$final/voq_slice.lyt" -rd layer_map= \
  -r "$flow_home/util/def2stream.py"
mv "$final/voq_slice.new.gds" "$final/voq_slice.gds"
