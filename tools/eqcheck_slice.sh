#!/bin/bash
# Usage: tools/eqcheck_slice.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
shift 3
root=$PWD

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=$(cd "$root" && printf 'source flow/common/kit.tcl\nputs [concat [cell_libs SS] $macro_libs]\n' | tclsh)

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top voq_slice "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/voq_slice.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
ports = [p.strip() for p in head.split('(', 1)[1].split(',')]
ports = [p for p in ports if p != 'scan_out']
head = head.split('(', 1)[0] + '(' + ',\n    '.join(ports)
body = re.sub(r'\boutput\s+\[3:0\]\s+scan_out;', 'wire [3:0] scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ');' + body)
PY
cp -r "$stages" "$work/in/stages"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then golden_x=dont_care; fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/voq_slice.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'voq_slice'"
  echo "verilog_design2_top: 'voq_slice'"
  echo "liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
