#!/bin/bash
# Scan shift simulation of a routed netlist: DESIGN OUT NETLIST... CHAIN_REPORT
set -euo pipefail

design=$1
out=$2
shift 2
chain_report=${@: -1}
netlists=("${@:1:$#-1}")
threads=${SCAN_SHIFT_THREADS:-3}
mkdir -p "$out"

# Cell models from the typical Liberty
CELL_MODELS=$out/cells.v yosys -q -c scripts/scan_shift/cell_models.tcl > "$out/cells.log" 2>&1

# Cells that Liberty gives no function: clock gates take the project's ICGx1 model, and taps,
# decaps and fillers become empty modules.
masters=$(grep -ohE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | tr -d ' ' | sort -u)
: > "$out/extra_cells.v"
for master in $masters; do
  grep -q "^module $master(" "$out/cells.v" && continue
  case $master in
    ICG*)
      sed "s/\bICGx1_ASAP7_75t_R\b/$master/" models/ICGx1_ASAP7_75t_R.v >> "$out/extra_cells.v" ;;
    TAPCELL*|DECAP*|FILLER*)
      echo "module $master; endmodule" >> "$out/extra_cells.v" ;;
    *)
      echo "no model for $master"
      exit 1 ;;
  esac
done

# Chain lengths as stitched
lengths=()
chains=0
while read -r chain length; do
  lengths+=("+length$chain=$length")
  chains=$((chains + 1))
done < <(awk '$1 == "chain" && $3 == "length" { print $2, $4 }' "$chain_report")

# One length for every scan input of the design
scan_inputs=$(awk -v design="$design" '
  $1 == "module" && $2 == design { inside = 1 }
  inside && $1 == "input" && $3 == "scan_in;" { split($2, range, ":"); print substr(range[1], 2) + 1; exit }
  $1 == "endmodule" { inside = 0 }' "${netlists[@]}")
if [ "$chains" -eq 0 ] || [ "$chains" != "${scan_inputs:-0}" ]; then
  echo "$chain_report gives $chains chain lengths, but $design has ${scan_inputs:-no} scan inputs"
  exit 1
fi

# Build and run
verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
  -DCHAINS="$chains" -DDESIGN="$design" \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" "$out/extra_cells.v" models/fakeram_*.v models/fakeregfile_*.v \
  "${netlists[@]}" scripts/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 "${lengths[@]}" +bits="$out/bits.txt" 2>&1 | tee "$out/shift.log"
