#!/usr/bin/env bash
# Landing checks: function on both levels with coverage and mutants at the top, the slice flow
# through global placement with its checks, equivalence, the early constraint checks of both levels
# and the floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A signoff run passes here when it exits 0 and its verdict is not FAIL or ERROR
signoff_step() {
  local log="$out/$1.verdict"
  shift
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step top_function signoff_step top_function signoff/voq_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
step slice_function signoff_step slice_function signoff/voq_slice.toml --only lock,design,bench --out "$out/slice_function"
step slice_flow make slice-place
step slice_equivalence make slice-equivalence
step slice_floorplan make slice-check
step slice_early signoff_step slice_early signoff/voq_slice.toml --early build/slice/6_scan_stitch.def --out "$out/slice_early"
step top_placement make slice-abstract top-place
step top_early signoff_step top_early signoff/voq_top.toml -D slice_views=build/slice/abstract --early build/top/3_3_place.def --out "$out/top_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
