#!/bin/bash
# Usage: tools/check_log.sh LOG
log=$1
patterns=(
  '\[WARNING STA-[0-9]+\]'
  '\[SDC-002\]'
  '^\[ERROR '
  '^Error: '
)

# Known warnings of the kit's own views, dropped before the check. The macros have one typical
# view, which multi-corner sessions read once for each corner (STA-1140). The kit's RVT FF
# library lacks one timing group of four XOR and XNOR cells, which the timer then skips (STA-1122).
# The top's ECO stage reads the shift SDC before it defines the shift scenes, just after (STA-3373).
known=(
  '\[WARNING STA-3373\] mode shift has no scene and is not timed'
  '\[WARNING STA-1140\] .*/lib/NLDM/fake(ram|regfile)_[0-9x]+\.lib: a library named fake'
  '\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_[0-9]+/X(N)?OR2x[12]_ASAP7_75t_R A to Y: '
)
filtered=$(mktemp)
trap 'rm -f "$filtered"' EXIT
grep -vE "$(IFS='|'; echo "${known[*]}")" "$log" > "$filtered"

status=0
for pattern in "${patterns[@]}"; do
  if grep -qE "$pattern" "$filtered"; then
    grep -E "$pattern" "$filtered" | head -5 >&2
    status=1
  fi
done
if [ $status -ne 0 ]; then echo "$log: failed the log check" >&2; fi
exit $status
