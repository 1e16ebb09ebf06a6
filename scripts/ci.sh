#!/usr/bin/env bash
# Landing checks: function on both levels with coverage and mutants at the top, the slice flow
# through global placement with its checks, equivalence, the early constraint checks of both levels,
# the floorplan targets and the ring node's handshake proofs.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

steps="top_function slice_function slice_flow slice_equivalence slice_floorplan slice_early ring_formal top_placement top_early"

# Cores
# Three lanes run side by side and their thread counts add up to 15 cores. The top's mutants set
# the length of the whole run, so the top's function run gets 9 of them. The slice's layout scripts
# and the equivalence checker take 4 threads of their own, and the top's steps follow them.
top_cores=9
slice_cores=2
flow_threads=4
flow=(make TOOL_THREADS=$flow_threads TOP_THREADS=$flow_threads)

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  local result
  if "$@" > "$log" 2>&1; then
    echo PASS > "$out/$name.status"
    result="PASS  $name ($((SECONDS - start)) s)"
  else
    echo FAIL > "$out/$name.status"
    result="FAIL  $name ($((SECONDS - start)) s), last lines of $log:
$(tail -15 "$log" | sed 's/^/      /')"
  fi
  # Lanes finish in any order: print each step's lines in one piece
  { flock 9; printf '%s\n' "$result"; } 9> "$out/print.lock"
}

# A signoff run passes here when it exits 0 and its verdict is not FAIL or ERROR
signoff_step() {
  local log="$out/$1.verdict"
  shift
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function of both levels, beside the flow
step top_function signoff_step top_function signoff/voq_top.toml -j $top_cores \
  --only lock,design,bench,coverage,mutants --out "$out/top_function" &
top_function=$!
step slice_function signoff_step slice_function signoff/voq_slice.toml -j $slice_cores \
  --only lock,design,bench --out "$out/slice_function" &
slice_function=$!

# Slice placement
step slice_flow "${flow[@]}" slice-place

# Slice checks, then the top's placement and early run
# These make calls stay in one lane, because two of them at once would both rewrite the slice's
# stamp files.
(
  step slice_equivalence "${flow[@]}" slice-equivalence
  step slice_floorplan "${flow[@]}" slice-check
  step top_placement "${flow[@]}" slice-abstract top-place
  step top_early signoff_step top_early signoff/voq_top.toml -j $flow_threads -D slice_views=build/slice/abstract \
    --early build/top/3_3_place.def --out "$out/top_early"
) &
layout=$!

# Slice early run, on the cores of the slice's function run
wait $slice_function
step slice_early signoff_step slice_early signoff/voq_slice.toml -j $slice_cores \
  --early build/slice/6_scan_stitch.def --out "$out/slice_early"

# Ring node handshake proofs and their mutants, on the same two cores
step ring_formal make formal formal-mutants

wait $layout $top_function

passed=0
failed=0
for name in $steps; do
  case $(cat "$out/$name.status" 2>/dev/null) in
    PASS) passed=$((passed + 1)) ;;
    FAIL) failed=$((failed + 1)) ;;
    *)
      failed=$((failed + 1))
      echo "FAIL  $name did not finish"
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
