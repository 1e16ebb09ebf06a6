#!/bin/bash
# Four-state reset run of the RTL in poppy: FILE_LIST TOP WORK
set -euo pipefail

file_list=$1
top=$2
work=$3
mkdir -p "$work"

# poppy exits 1 on $error, so a control output left unknown fails the run.
poppy sim -f "$file_list" --top "$top" --seed 1 --timescale 1ns/1ps \
  --threads 1 --build-threads 3 --cache "$work/cache" > "$work/four_state.log" 2>&1 \
  || { tail -20 "$work/four_state.log"; exit 1; }
grep -q '^four-state: .* known' "$work/four_state.log" || { tail -20 "$work/four_state.log"; exit 1; }
cat "$work/four_state.log"
